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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib

# Every layer that the partition uses is blocked over its whole area, but
# for the pins, so the top routes across it on M7 only.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
