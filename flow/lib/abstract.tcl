# ============================================================================
# abstract.tcl
# LEF and one corner's Liberty of a partition for the top
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

# One corner a session, because with several loaded every view would take
# the slow corner's clock-to-output.
set view [dict get {SS slow TT typical FF fast} $::env(CORNER)]

# The constraints leave out the driving cell of the ports under this flag,
# because the model writer would add the clock port's driver to every arc.
set ::timing_views 1
load_stage $::env(STAGE)
if {$::env(STAGE) eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib

# Every layer that the partition uses is blocked over its whole area, but
# for the pins, so the top routes across it on M7 only.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The mean clock arrival at the partition's registers, from its clock port,
# which the level above feeds ahead of its own registers.
if {$view eq "slow"} {
  source $::env(FLOW_DIR)/lib/tree.tcl
  set insertion [mean_register_arrival [tree_nets clk]]
  set stream [open $build_dir/${level}_clock.tcl w]
  puts $stream "# Written by flow/lib/abstract.tcl from the $::env(STAGE) stage at SS"
  puts $stream [format "set partition_insertion(%s) %.1f" $level $insertion]
  close $stream
}
