# ============================================================================
# sram_paths.tcl
# SRAM read and write slack of the routed bank
# ============================================================================

set corner     $::env(CORNER)
set netlist    $::env(BANK_NETLIST)
set spef       $::env(BANK_SPEF)
set sdc_file   $::env(BANK_SDC)
set report_dir $::env(REPORT_DIR)
set label      sram/btb_bank/[file rootname [file tail $sdc_file]]/$corner
set prefix     $report_dir/bank_$corner
file mkdir $report_dir

set margin     30.0
set path_count 20

set summary [open ${prefix}_summary.txt w]
puts $summary "# written by scripts/sram_paths.tcl"
proc result {verdict text} {
  set line [format "%-4s  %-24s %s" $verdict $::label $text]
  puts $line
  puts $::summary $line
}
proc give_up {text} {
  result FAIL $text
  close $::summary
  exit 1
}

foreach file [list $netlist $spef $sdc_file] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library [concat $::env(LIB_$corner) $::env(SRAM_LIBS)] {
  read_liberty $library
}
read_verilog $netlist
link_design btb_bank
read_spef $spef

# The bank is routed, so its tree is built and its port budgets count from
# the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM paths
# ----------------------------------------------------------------------------

set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $srams] != 5} {
  give_up "[llength $srams] SRAMs in the bank netlist, expected 5"
}
set inputs  [get_pins -of_objects $srams -filter "direction == input"]
set outputs [get_pins -of_objects $srams -filter "direction == output"]

proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set write [worst -to $inputs]
set read  [worst -through $outputs]
report_checks -path_delay max -to $inputs -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_sram_write.rpt
report_checks -path_delay max -through $outputs -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_sram_read.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set passed [expr {[string is double -strict $write] && [string is double -strict $read]
                  && $write >= $margin && $read >= $margin}]
result [expr {$passed ? "PASS" : "FAIL"}] \
  "write $write ps, read $read ps over [llength $srams] SRAMs ($margin ps at least)"
close $summary
exit [expr {!$passed}]
