# ============================================================================
# handoff_sdc.tcl
# Mode constraints of a routed level as plain SDC
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set netlist $::env(NETLIST)
set output  $::env(SDC_OUT)
set corners {SS FF}

# ----------------------------------------------------------------------------
# Routed design at both corners
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $netlist
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# ----------------------------------------------------------------------------
# Constraints as the flow reads them
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival
# at both corners, which the constraints find once the tree is built. The
# written file names that register as the reference pin of each port delay.
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

set written $output.written
write_sdc -no_timestamp -digits 3 $written

set source [open $written]
set text [read $source]
close $source
file delete $written

set stream [open $output w]
puts $stream "# Written by scripts/handoff_sdc.tcl from constraints/$level/$mode.sdc"
puts $stream "# on the routed $level, clocks propagated, times in ps and loads in fF"
puts $stream "# The reason of every exception and case setting stands in constraints/$level/"
foreach line [split [string trimright $text] \n] {
  if {[string match "#*" $line]} continue
  puts $stream $line
}
close $stream

# ----------------------------------------------------------------------------
# Figures of the session
# ----------------------------------------------------------------------------

# Worst setup and hold slack at each corner, the reference that the
# hand-off check reproduces from the written file.
set figures {}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    lappend figures "$level $mode $corner $check $worst"
  }
}
puts [join $figures \n]
if {[info exists ::env(FIGURES)]} {
  set stream [open $::env(FIGURES) w]
  puts $stream "# Written by scripts/handoff_sdc.tcl: level mode corner check slack_ps"
  puts $stream [join $figures \n]
  close $stream
}
