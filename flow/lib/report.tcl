# ============================================================================
# report.tcl
# Timing, area and cell reports of a stage
# ============================================================================

# Input and output pins of the SRAM macros, for the read and write paths.
proc sram_pins {direction} {
  set cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  if {[llength $cells] == 0} { return {} }
  return [get_pins -of_objects $cells -filter "direction == $direction"]
}

proc slack_or_none {value} {
  if {$value > 1e20 || $value < -1e20} { return none }
  return [format %.1f $value]
}

proc report_stage {stage} {
  global report_dir
  set prefix $report_dir/$stage

  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > ${prefix}_electrical.rpt
  report_design_area > ${prefix}_area.rpt
  report_cell_usage  > ${prefix}_cells.rpt

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns  [worst_slack -min]
  set hold_tns  [total_negative_slack -min]

  # SRAM read and write paths keep their own margin in the functional mode.
  set sram_write none
  set sram_read none
  set inputs [sram_pins input]
  if {[llength $inputs] > 0} {
    report_checks -path_delay max -to $inputs -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > ${prefix}_sram_write.rpt
    report_checks -path_delay max -through [sram_pins output] -group_path_count 10 \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${prefix}_sram_read.rpt
    set sram_write [slack_or_none [sram_worst_slack -to $inputs]]
    set sram_read  [slack_or_none [sram_worst_slack -through [sram_pins output]]]
  }

  lassign [utilization] cell_area macro_area core_area
  set cells [llength [[block] getInsts]]
  lassign [threshold_mix] slvt lvt rvt

  set summary [open ${prefix}_summary.txt w]
  puts $summary [format "%-24s %s" stage $stage]
  puts $summary [format "%-24s %d" instances $cells]
  puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
  puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
  puts $summary [format "%-24s %.1f" core_area_um2 $core_area]
  puts $summary [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $summary [format "%-24s %.1f" row_utilization_pct [expr {100.0 * $cell_area / [row_area]}]]
  puts $summary [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / max(1, $slvt + $lvt + $rvt)}]]
  puts $summary [format "%-24s %.1f" lvt_pct  [expr {100.0 * $lvt / max(1, $slvt + $lvt + $rvt)}]]
  puts $summary [format "%-24s %s" setup_wns_ps [slack_or_none $setup_wns]]
  puts $summary [format "%-24s %.1f" setup_tns_ps $setup_tns]
  puts $summary [format "%-24s %s" hold_wns_ps [slack_or_none $hold_wns]]
  puts $summary [format "%-24s %.1f" hold_tns_ps $hold_tns]
  puts $summary [format "%-24s %s" sram_write_wns_ps $sram_write]
  puts $summary [format "%-24s %s" sram_read_wns_ps $sram_read]
  if {[file exists ${prefix}_drc.rpt]} {
    puts $summary [format "%-24s %d" drc_violations [drc_count ${prefix}_drc.rpt]]
  }
  close $summary

  set summary [open ${prefix}_summary.txt]
  puts [read $summary]
  close $summary
}

proc sram_worst_slack {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}

# Markers in a router DRC report.
proc drc_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Area of all placement rows in um2.
proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# Standard cells of each threshold flavor: SLVT, LVT, RVT.
proc threshold_mix {} {
  set slvt 0
  set lvt 0
  set rvt 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    switch -glob $name {
      *_ASAP7_75t_SL { incr slvt }
      *_ASAP7_75t_L  { incr lvt }
      *_ASAP7_75t_R  { incr rvt }
    }
  }
  return [list $slvt $lvt $rvt]
}

# Cell area (standard cells with taps), macro area and core area, in um2.
proc utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells $macros $core_area]
}
