# ============================================================================
# handoff_timing.tcl
# Timing of a level from its hand-off views alone
# ============================================================================

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set sdc_file  $::env(SDC)
set reference $::env(REFERENCE)
set label     views/$level/$mode/$corner
set tolerance 1.0

file mkdir $::env(REPORT_DIR)
set summary [open $::env(REPORT_DIR)/${level}_${mode}_$corner.txt w]
puts $summary "# written by scripts/handoff_timing.tcl"
proc result {verdict text} {
  set line [format "%-4s  %-32s %s" $verdict $::label $text]
  puts $line
  puts $::summary $line
}
proc give_up {text} {
  result FAIL $text
  close $::summary
  exit 1
}

foreach file [concat $::env(LIBS) [list $netlist $spef $sdc_file $reference]] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Reference figures
# ----------------------------------------------------------------------------

set expected {}
set stream [open $reference]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+) (\S+) (\S+) (setup|hold) (\S+)$} $line -> name figure_mode figure_corner check slack]
      && $name eq $level && $figure_mode eq $mode && $figure_corner eq $corner} {
    dict set expected $check $slack
  }
}
close $stream
foreach check {setup hold} {
  if {![dict exists $expected $check] || ![string is double -strict [dict get $expected $check]]} {
    give_up "no $check figure for $level $mode $corner in $reference"
  }
}

# The file must stand alone in any timer, so it may not call the sign-off
# helper or any procedure of the flow.
set stream [open $sdc_file]
set text [read $stream]
close $stream
if {[regexp -line {^\s*source\s} $text]} {
  give_up "$sdc_file sources another file"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built timing_views /opt/signoff} {
  if {[string first $word $text] >= 0} {
    give_up "$sdc_file names $word"
  }
}

# ----------------------------------------------------------------------------
# Plain session
# ----------------------------------------------------------------------------

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set prefix $::env(REPORT_DIR)/${level}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > ${prefix}_hold.rpt

set passed 1
set parts {}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    give_up "no $check path"
  }
  set slack [get_property [lindex $paths 0] slack]
  set want [dict get $expected $check]
  set difference [expr {$slack - $want}]
  if {abs($difference) > $tolerance} {
    set passed 0
  }
  lappend parts [format "%s %.2f ps against %.2f (%+.2f)" $check $slack $want $difference]
}
result [expr {$passed ? "PASS" : "FAIL"}] "[join $parts {, }]; within $tolerance ps"
close $summary
exit [expr {!$passed}]
