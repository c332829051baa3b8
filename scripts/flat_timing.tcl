# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every bank copy
# ============================================================================

set script scripts/flat_timing.tcl
set check  flat
source [file dirname [info script]]/flat_design.tcl
set path_count 20

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

# A scan flop's scan input is timed in every mode, since scan_en at 0 stops
# no check at that pin, so the paths that end there are reported apart
# from those into data pins and ports.
set scan_inputs [get_pins -hierarchical */SI]
set data_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    lappend data_ends $pin
  }
}

foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach {ends kind} [list $data_ends data $scan_inputs scan] {
    report_checks -path_delay $side -to $ends -group_path_count $path_count \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > ${prefix}_${check}_$kind.rpt
  }
}

# ----------------------------------------------------------------------------
# Paths across a bank boundary
# ----------------------------------------------------------------------------

set bank_inputs  [get_pins -of_objects [get_cells $banks] -filter "direction == input"]
set bank_outputs [get_pins -of_objects [get_cells $banks] -filter "direction == output"]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set crossing {}
foreach {name pins} [list into $bank_inputs out_of $bank_outputs] {
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    dict set crossing ${name}_$side [worst -path_delay $side -through $pins]
    report_checks -path_delay $side -through $pins -group_path_count $path_count \
      -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
      > ${prefix}_${name}_bank_$check.rpt
    foreach {ends kind} [list $data_ends data $scan_inputs scan] {
      report_checks -path_delay $side -through $pins -to $ends -group_path_count $path_count \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
        > ${prefix}_${name}_bank_${check}_$kind.rpt
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM paths in every copy
# ----------------------------------------------------------------------------

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_inputs  [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_write [worst -path_delay max -to $sram_inputs]
set sram_read  [worst -path_delay max -through $sram_outputs]
report_checks -path_delay max -to $sram_inputs -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_sram_write.rpt
report_checks -path_delay max -through $sram_outputs -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_sram_read.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

proc figure {value} {
  if {$value > 1e20 || $value < -1e20} {
    return none
  }
  return [format %.1f $value]
}

set text [format "setup %s ps (TNS %.1f), hold %s ps (TNS %.1f); across banks setup in %s out %s, hold in %s out %s; %s clocks, %d bank case settings, %d loaded nets without parasitics" \
  [figure $setup_wns] $setup_tns [figure $hold_wns] $hold_tns \
  [dict get $crossing into_max] [dict get $crossing out_of_max] \
  [dict get $crossing into_min] [dict get $crossing out_of_min] \
  $clocks $carried [llength $unannotated]]
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0 && ![llength $unannotated] && $clocks eq "propagated"}]
result [expr {$passed ? "PASS" : "FAIL"}] $text

# The SRAM margin is a functional-mode target. Ideal clocks leave out the
# early SRAM clock, so such a figure is only an estimate.
set sram_margin 30.0
if {$mode eq "func"} {
  set label sram/flat/$mode/$corner
  set sram_passed [expr {[string is double -strict $sram_write] && [string is double -strict $sram_read]
                         && $sram_write >= $sram_margin && $sram_read >= $sram_margin && $clocks eq "propagated"}]
  result [expr {$sram_passed ? "PASS" : "FAIL"}] \
    "write $sram_write ps, read $sram_read ps over [llength $srams] SRAMs ($sram_margin ps at least, $clocks clocks)"
  set passed [expr {$passed && $sram_passed}]
}

close $summary
exit [expr {!$passed}]
