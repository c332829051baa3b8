# ============================================================================
# bank_edges.tcl
# Input paths of the routed bank at its budgeted edges
# ============================================================================

package require csv

set mode         $::env(MODE)
set corner       $::env(CORNER)
set netlist      $::env(BANK_NETLIST)
set spef         $::env(BANK_SPEF)
set bank_sdc_dir [expr {[info exists ::env(BANK_SDC_DIR)] ? $::env(BANK_SDC_DIR) : "constraints/btb_bank"}]
set budget_file  [expr {[info exists ::env(BUDGET_FILE)] ? $::env(BUDGET_FILE) : "constraints/btb_bank/budgets.csv"}]
set report_dir   $::env(REPORT_DIR)
set label        bank/$mode/$corner
set prefix       $report_dir/bank_${mode}_$corner
file mkdir $report_dir

set summary [open ${prefix}_summary.txt w]
puts $summary "# written by scripts/bank_edges.tcl"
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

foreach file [list $netlist $spef $bank_sdc_dir/$mode.sdc $budget_file] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Budgeted edges
# ----------------------------------------------------------------------------

set transitions {}
set channel [open $budget_file]
set columns {}
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [csv::split $line]
  if {![llength $columns]} {
    set columns $fields
    continue
  }
  foreach name $columns value $fields {
    set field($name) $value
  }
  if {$field(direction) eq "in"} {
    lappend transitions $field(ports) $field(transition_ps)
  }
}
close $channel
if {![llength $transitions]} {
  give_up "no input in $budget_file"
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

# The mode's own constraints with the input edges of the layout
# constraints, from the mean register arrival of the built tree.
set ::clock_tree_built 1
set ::input_edges budget
read_sdc $bank_sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Input paths
# ----------------------------------------------------------------------------

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# The budget that binds a port is the last pattern of the table to match,
# as in the constraints.
proc table_edge {port} {
  set edge ""
  foreach {pattern value} $::transitions {
    if {[string match $pattern $port]} {
      set edge $value
    }
  }
  return $edge
}

# A port that the mode holds constant has a constant at its first cell.
set rows {}
set counts {}
set held {}
set unbudgeted {}
set wrong_edge {}
set untimed {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} group
  set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
    lappend held $group
    continue
  }
  set budget [table_edge $name]
  set edge [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$budget eq ""} {
    lappend unbudgeted $name
  } elseif {abs($edge - $budget) > 0.5} {
    lappend wrong_edge "$name ($edge ps)"
  }
  set slack [get_property $port slack_max]
  if {![finite $slack]} {
    lappend untimed $name
    continue
  }
  if {![dict exists $rows $group] || $slack < [lindex [dict get $rows $group] 2]} {
    dict set rows $group [list $budget $edge $slack $name]
  }
  dict incr counts $group
}

set table [open ${prefix}_edges.txt w]
puts $table "# Written by scripts/bank_edges.tcl from $netlist and $spef at $corner in $mode,"
puts $table "# with the budgeted input edges on every port and propagated clocks. Worst setup slack"
puts $table "# of the paths from each input group, in ps."
puts $table [format "%-22s %5s %8s %8s %-26s %8s" group ports budget edge worst_pin slack]
set negative {}
foreach group [lsort [dict keys $rows]] {
  lassign [dict get $rows $group] budget edge slack name
  puts $table [format "%-22s %5d %8s %8.1f %-26s %8.1f" $group [dict get $counts $group] $budget $edge $name $slack]
  if {$slack < 0} {
    lappend negative $group
  }
}
puts $table ""
puts $table "# Held constant in $mode, so not timed: [lsort -unique $held]"
close $table

report_checks -path_delay max -from [all_inputs -no_clocks] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > ${prefix}_inputs.rpt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set group none
lassign {"" 0 0 none} budget edge slack name
dict for {key row} $rows {
  if {$group eq "none" || [lindex $row 2] < $slack} {
    set group $key
    lassign $row budget edge slack name
  }
}
set passed [expr {[dict size $rows] && ![llength $negative] && ![llength $unbudgeted]
                  && ![llength $wrong_edge] && ![llength $untimed]}]
set text [format "%d of %d input groups met at their budgeted edges, worst %s at %s (%.1f ps at %s ps); table %s" \
  [expr {[dict size $rows] - [llength $negative]}] [dict size $rows] $group $name $slack $budget ${prefix}_edges.txt]
if {[llength $negative]} {
  append text "; negative slack: [join [lrange $negative 0 4] {, }]"
}
if {[llength $unbudgeted]} {
  append text "; no edge in $budget_file: [join [lrange $unbudgeted 0 4] {, }]"
}
if {[llength $wrong_edge]} {
  append text "; edge not the budget: [join [lrange $wrong_edge 0 4] {, }]"
}
if {[llength $untimed]} {
  append text "; without a timed path: [join [lrange $untimed 0 4] {, }]"
}
result [expr {$passed ? "PASS" : "FAIL"}] $text

close $summary
exit [expr {!$passed}]
