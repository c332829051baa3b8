# ============================================================================
# port_budgets.tcl
# Bank port budgets, input edges and port register skew, flat
# ============================================================================

set script scripts/port_budgets.tcl
set check  budgets
source [file dirname [info script]]/flat_design.tcl

set top_def      $::env(TOP_DEF)
set bank_config  $::env(BANK_CONFIG)
set budget_table $::env(BUDGET_TABLE)
set period       [get_property [get_clocks clk] period]
set uncertainty  30.0
set hold_uncertainty 8.0
set skew_limit   [expr {max(0.05 * $period, 30.0)}]
set step         10.0

foreach file [list $top_def $bank_config] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}
if {$mode ni {func mbist}} {
  give_up "budgets are measured in func and mbist, not $mode"
}

# ----------------------------------------------------------------------------
# Orientation of each copy
# ----------------------------------------------------------------------------

set orient {}
set channel [open $top_def]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*-\s+(u_bank\d+)\s+btb_bank\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\S+)} $line -> name direction]} {
    dict set orient $name [dict get {N R0 FN MY S R180 FS MX W R90 E R270 FW MX90 FE MY90} $direction]
  }
  if {[string match "END COMPONENTS*" $line]} break
}
close $channel
foreach bank $banks {
  if {![dict exists $orient $bank]} {
    give_up "$bank not placed in $top_def"
  }
}

# ----------------------------------------------------------------------------
# Configured budgets
# ----------------------------------------------------------------------------

# The bank's mode constraints are read in an interpreter of their own, in
# which the port commands only record their ports and delays. They are read
# with the budgeted input edges of the layout constraints.
set reader [interp create]
$reader eval {
  set input_edges budget
  rename source real_source
  proc source {file} {
    if {[string match /opt/signoff/* $file]} return
    uplevel #0 [list real_source $file]
  }
  set delays {}
  set transitions {}
  set constants {}
  set clock_ports {}
  proc create_clock {args} {
    set ports [lindex $args end]
    if {[lindex $ports 0] eq "port"} {
      lappend ::clock_ports {*}[lrange $ports 1 end]
    }
  }
  proc set_case_analysis {value objects} {
    if {[lindex $objects 0] eq "port"} {
      lappend ::constants {*}[lrange $objects 1 end]
    }
  }
  proc port_names {ports} {
    return [expr {[lindex $ports 0] eq "port" ? [lrange $ports 1 end] : $ports}]
  }
  proc record {kind arguments} {
    set index 0
    while {$index < [llength $arguments] - 1} {
      set word [lindex $arguments $index]
      switch -- $word {
        -max            -
        -min            {
          set side [string range $word 1 end]
          lappend ::delays [list $kind $side [lindex $arguments [incr index]] [port_names [lindex $arguments end]]]
        }
        -clock          -
        -reference_pin  { incr index }
      }
      incr index
    }
  }
  proc set_input_delay  {args} { record input  $args }
  proc set_output_delay {args} { record output $args }
  proc set_input_transition {args} {
    lappend ::transitions [list [lindex $args end-1] [port_names [lindex $args end]]]
  }
  proc get_pins         {args} { return {} }
  proc get_ports        {args} { return [concat port {*}[lsearch -all -inline -not -glob $args -*]] }
  proc at_mean_arrival  {clock} { return [list -clock $clock] }
  foreach name {set_clock_uncertainty set_timing_derate
                get_clocks get_lib_cells get_cells set_driving_cell set_load all_inputs all_outputs} {
    proc $name {args} { return {} }
  }
}
if {[catch {$reader eval [list source $bank_sdc_dir/$mode.sdc]} message]} {
  give_up "$bank_sdc_dir/$mode.sdc: $message"
}
set sdc_delays [$reader eval {set delays}]
set sdc_transitions [$reader eval {set transitions}]
set constant_ports [$reader eval {set constants}]
set clock_ports [$reader eval {set clock_ports}]
interp delete $reader

# The last delay or transition that names a port binds it, as in the
# constraints.
proc sdc_budget {port kind {side max}} {
  set budget ""
  foreach entry $::sdc_delays {
    lassign $entry entry_kind entry_side value patterns
    if {$entry_kind ne $kind || $entry_side ne $side} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set budget $value
      }
    }
  }
  return $budget
}

proc sdc_transition {port} {
  set budget ""
  foreach entry $::sdc_transitions {
    lassign $entry value patterns
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set budget $value
      }
    }
  }
  return $budget
}

# Port entries of the sign-off configuration: the first entry that names a
# port and sets its kind binds it. Values are in ns or percent of the period.
set entries {}
set entry {}
set channel [open $bank_config]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[string match {\[*} $line]} {
    if {[dict size $entry]} {
      lappend entries $entry
    }
    set entry [expr {$line eq {[[timing.port]]} ? [dict create names {}] : {}}]
    continue
  }
  if {![dict size $entry]} continue
  if {[regexp {^name\s*=\s*(.*)$} $line -> value]} {
    dict set entry names [regexp -all -inline {[^\s\[\]",]+} $value]
  } elseif {[regexp {^(input|output)_(ns|pct)\s*=\s*\[\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> kind unit low high]} {
    set scale [expr {$unit eq "ns" ? 1000.0 : $period / 100.0}]
    dict set entry $kind [expr {$high * $scale}]
    dict set entry ${kind}_min [expr {$low * $scale}]
  }
}
if {[dict size $entry]} {
  lappend entries $entry
}
close $channel
if {![llength $entries]} {
  give_up "no \[\[timing.port\]\] entry in $bank_config"
}

proc config_budget {port kind} {
  foreach entry $::entries {
    if {![dict exists $entry $kind]} continue
    foreach pattern [dict get $entry names] {
      if {[string match $pattern $port]} {
        return [dict get $entry $kind]
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Midway between early and late at each register clock pin, as the budgets
# count it. SRAMs and clock gates are no registers of the tree.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc level_of {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# Ideal clocks arrive at 0 everywhere, and the timer's own figure at a clock
# pin would then be the wire delay of the unbuilt tree.
set arrivals {}
foreach pin [expr {$clocks eq "ideal" ? {} : [all_registers -clock_pins -edge_triggered]}] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set time [clock_arrival $pin]
  if {$time eq ""} continue
  dict set arrivals [get_full_name $pin] $time
}
set sums {}
set counts {}
dict for {name time} $arrivals {
  set level [level_of $name]
  dict incr counts $level
  dict set sums $level [expr {([dict exists $sums $level] ? [dict get $sums $level] : 0.0) + $time}]
}
set mean {}
foreach level [concat top $banks] {
  if {$clocks eq "ideal"} {
    dict set mean $level 0.0
  } elseif {![dict exists $counts $level]} {
    give_up "no register clock arrival at $level"
  } else {
    dict set mean $level [expr {[dict get $sums $level] / [dict get $counts $level]}]
  }
}

# ----------------------------------------------------------------------------
# Outside share of each bank pin
# ----------------------------------------------------------------------------

# The boundary is taken at the bank cells on the pin's net, so the short
# wire between pin and cell counts as outside. An input's share is its
# latest arrival there, an output's is what the top leaves of the cycle
# after that cell's required time, both from the copy's mean arrival.
# The bank's limit is the largest share that its own paths leave: for an
# input the share plus the slack at that cell, for an output the cycle less
# the cell's arrival. A budget between the two holds on both sides.
# At the fast corner the hold side is taken alike: an input's earliest
# arrival at those cells, and for an output how far the top's latest hold
# requirement there lies before the copy's mean arrival and hold
# uncertainty, the point from which the bank's -min counts. The edge of an
# input is its slowest transition at those cells, held inputs included.
set used {}
set limits {}
set edges {}
set early {}
set unmeasured {}
set unread {}
set held {}
set bank_loads {}
set bank_drivers {}
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
foreach bank $banks {
  set bank_mean [dict get $mean $bank]
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$port in $clock_ports} continue
    set net [get_nets -quiet $bank/$port]
    set inner {}
    foreach item [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      if {![get_property $item is_hierarchical]} {
        lappend inner $item
      }
    }
    if {$direction eq "input"} {
      foreach leaf $inner {
        foreach edge {rise fall} {
          set slew [get_property $leaf slew_max_$edge]
          if {[finite $slew] && (![dict exists $edges $port $bank] || $slew > [dict get $edges $port $bank])} {
            dict set edges $port $bank $slew
          }
        }
      }
    }
    if {$port in $constant_ports} {
      lappend held $bank/$port
      continue
    }
    if {![llength $inner]} {
      lappend unmeasured $bank/$port
      continue
    }
    set share ""
    set bound ""
    set hold ""
    foreach leaf $inner {
      if {$direction eq "input"} {
        lappend bank_loads $leaf
        foreach edge {rise fall} {
          set time [get_property $leaf arrival_min_$edge]
          if {[finite $time] && ($hold eq "" || $time - $bank_mean < $hold)} {
            set hold [expr {$time - $bank_mean}]
          }
        }
        foreach edge {rise fall} {
          set time [get_property $leaf arrival_max_$edge]
          if {[string is double -strict $time] && abs($time) < 1e20} {
            set value [expr {$time - $bank_mean}]
            if {$share eq "" || $value > $share} { set share $value }
          }
        }
        set slack [get_property $leaf slack_max]
        if {$share ne "" && [string is double -strict $slack] && abs($slack) < 1e20} {
          set value [expr {$share + $slack}]
          if {$bound eq "" || $value < $bound} { set bound $value }
        }
      } else {
        lappend bank_drivers $leaf
        foreach edge {rise fall} {
          set time [get_property $leaf arrival_min_$edge]
          set slack [get_property $leaf slack_min_$edge]
          if {[finite $time] && [finite $slack]} {
            set value [expr {$bank_mean + $hold_uncertainty - ($time - $slack)}]
            if {$hold eq "" || $value < $hold} { set hold $value }
          }
        }
        set slack [get_property $leaf slack_max]
        set arrival [expr {max([get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall])}]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          set required [expr {$arrival + $slack}]
          set value [expr {$period - $uncertainty + $bank_mean - $required}]
          if {$share eq "" || $value > $share} { set share $value }
          set value [expr {$period - $uncertainty + $bank_mean - $arrival}]
          if {$bound eq "" || $value < $bound} { set bound $value }
        }
      }
    }
    if {$share eq ""} {
      set outside {}
      foreach item [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {![get_property $item is_hierarchical]} {
          lappend outside $item
        }
      }
      if {$direction eq "output" && ![llength $outside]} {
        lappend unread $bank/$port
      } else {
        lappend unmeasured $bank/$port
      }
      continue
    }
    dict set used $port $bank $share
    if {$bound ne ""} {
      dict set limits $port $bank $bound
    }
    if {$hold ne ""} {
      dict set early $port $bank $hold
    }
  }
}

# ----------------------------------------------------------------------------
# Budget table
# ----------------------------------------------------------------------------

proc group_of {port} {
  regsub {\[\d+\]$} $port {} base
  return $base
}

set groups {}
dict for {port copies} $used {
  dict lappend groups [group_of $port] $port
}

set rows {}
set over {}
set short {}
set mismatch {}
foreach group [lsort [dict keys $groups]] {
  set west -1e9
  set east -1e9
  set worst_port ""
  set worst_copy ""
  set worst -1e9
  set limit 1e9
  set limit_where ""
  foreach port [dict get $groups $group] {
    if {[dict exists $limits $port]} {
      dict for {bank bound} [dict get $limits $port] {
        if {$bound < $limit} {
          set limit $bound
          set limit_where $bank/$port
        }
      }
    }
    dict for {bank share} [dict get $used $port] {
      if {[dict get $orient $bank] eq "MY"} {
        set east [expr {max($east, $share)}]
      } else {
        set west [expr {max($west, $share)}]
      }
      if {$share > $worst} {
        set worst $share
        set worst_port $port
        set worst_copy $bank
      }
    }
  }
  set first [lindex [dict get $groups $group] 0]
  set kind [get_property [get_pins $worst_copy/$worst_port] direction]
  set sdc [sdc_budget $first $kind]
  set config [config_budget $first $kind]
  # The proposal shares the room between the two sides evenly, in whole
  # steps. With less than two steps of room it keeps one step for the top,
  # and the bank has to gain the rest.
  if {$limit_where eq "" || $limit - $worst < 2.0 * $step} {
    set proposed [expr {max(0.0, ceil(($worst + $step) / $step) * $step)}]
  } else {
    set proposed [expr {max(0.0, min(floor($limit / $step) * $step, ceil(($worst + $limit) / 2.0 / $step) * $step))}]
  }
  set gain [expr {$limit_where eq "" ? 0.0 : max(0.0, $proposed - $limit)}]
  set verdict ok
  if {$sdc eq "" || $config eq ""} {
    set verdict unbudgeted
    lappend over $group
  } elseif {$worst > $sdc || $worst > $config} {
    set verdict over
    lappend over $group
  } elseif {$limit_where ne "" && ($sdc > $limit || $config > $limit)} {
    set verdict "bank short"
    lappend short $group
  }
  if {$sdc ne "" && $config ne "" && abs($sdc - $config) > 0.5} {
    lappend mismatch "$group (constraints $sdc, configuration $config)"
  }
  lappend rows [list $group $kind [llength [dict get $groups $group]] $west $east "$worst_copy/$worst_port" \
    $worst [expr {$limit_where eq "" ? "" : $limit}] $sdc $config $proposed $gain $verdict]
}

proc number {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# ----------------------------------------------------------------------------
# Input edges and hold side
# ----------------------------------------------------------------------------

# For each group the worst pin over all copies: the slowest edge against its
# transition budget, and the earliest arrival or hold requirement against
# the -min budget. The margin is what the top leaves of the budget.
proc group_worst {measured budget_of} {
  set groups {}
  dict for {port copies} $measured {
    dict lappend groups [group_of $port] $port
  }
  set result {}
  foreach group [lsort [dict keys $groups]] {
    set margin ""
    foreach port [dict get $groups $group] {
      set budget [{*}$budget_of $port]
      dict for {bank value} [dict get $measured $port] {
        if {$budget eq ""} {
          set here -1e9
        } elseif {$budget_of eq "sdc_transition"} {
          set here [expr {$budget - $value}]
        } else {
          set here [expr {$value - $budget}]
        }
        if {$margin eq "" || $here < $margin} {
          lassign [list $here $value $budget $bank/$port] margin worst worst_budget where
        }
      }
    }
    lappend result [list $group [llength [dict get $groups $group]] $where $worst $worst_budget $margin]
  }
  return $result
}

proc min_budget {port} {
  set kind [get_property [lindex [get_pins u_bank0/$port] 0] direction]
  return [sdc_budget $port $kind min]
}

set edge_rows [group_worst $edges sdc_transition]
set hold_rows [group_worst $early min_budget]
set slow {}
foreach row [lsort -real -index 5 $edge_rows] {
  lassign $row group count where worst budget margin
  if {$margin < 0} {
    lappend slow [format "%s (%.1f over %s ps)" $group $worst [number $budget]]
  }
}
set early_groups {}
foreach row [lsort -real -index 5 $hold_rows] {
  lassign $row group count where worst budget margin
  set kind [get_property [get_pins $where] direction]
  set config [config_budget [lindex [split $where /] end] ${kind}_min]
  if {$margin < 0} {
    lappend early_groups [format "%s (%.1f ps)" $group $margin]
  }
  if {$budget ne "" && $config ne "" && abs($budget - $config) > 0.5} {
    lappend mismatch "$group -min (constraints $budget, configuration $config)"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table [open $budget_table w]
puts $table "# Written by scripts/port_budgets.tcl from $top_netlist, $top_spef and $bank_spef"
puts $table "# at $corner in $mode with $clocks clocks."
if {$corner eq "SS"} {
  puts $table "# Shares are outside the bank, in ps from the mean clock arrival at the copy's own"
  puts $table "# registers; R0 is the west column, MY the east. The bank limit is the largest share"
  puts $table "# that the bank's own paths leave, over all copies and pins. The proposal splits the"
  puts $table "# room between worst share and limit evenly, in steps of $step ps; with less than two"
  puts $table "# steps of room it is the worst share and one step, and the bank has to gain what it"
  puts $table "# lies above the limit."
  puts $table [format "%-22s %-6s %5s %8s %8s %-30s %8s %8s %8s %8s %8s %6s  %s" \
    group kind ports R0 MY worst_pin worst limit constraint config proposed gain verdict]
  foreach row $rows {
    lassign $row group kind count west east where worst limit sdc config proposed gain verdict
    puts $table [format "%-22s %-6s %5d %8.1f %8.1f %-30s %8.1f %8s %8s %8s %8.0f %6.1f  %s" \
      $group $kind $count $west $east $where $worst [number $limit] [number $sdc] [number $config] \
      $proposed $gain $verdict]
  }
  puts $table ""
  puts $table "# Input edges: the slowest transition at the bank's first cells over all copies, held"
  puts $table "# inputs included, against the budgeted input transition of the bank's layout constraints."
  set edge_heading edge
} else {
  puts $table "# Hold side: for an input its earliest arrival at the bank's first cells, for an output"
  puts $table "# how far the top's latest hold requirement at the bank's last cell lies before the"
  puts $table "# copy's mean clock arrival and $hold_uncertainty ps of hold uncertainty, in ps. Each must not"
  puts $table "# be less than the -min budget."
  set edge_heading earliest
}
puts $table [format "%-22s %5s %-30s %8s %8s %8s  %s" group ports worst_pin $edge_heading budget margin verdict]
foreach row [expr {$corner eq "SS" ? $edge_rows : $hold_rows}] {
  lassign $row group count where worst budget margin
  set verdict [expr {$budget eq "" ? "unbudgeted" : ($margin < 0 ? ($corner eq "SS" ? "slow" : "early") : "ok")}]
  puts $table [format "%-22s %5d %-30s %8.1f %8s %8s  %s" $group $count $where $worst [number $budget] \
    [expr {$budget eq "" ? "none" : [format %.1f $margin]}] $verdict]
}
puts $table ""
puts $table "# Held constant in $mode, so not timed: [lsort -unique [lmap name $held {lindex [split $name /] end}]]"
puts $table "# Read by no register at the top: [expr {[llength $unread] ? [join $unread { }] : {none}}]"
puts $table "# Without a timed path: [expr {[llength $unmeasured] ? [join $unmeasured { }] : {none}}]"
close $table

# ----------------------------------------------------------------------------
# Skew at the port registers
# ----------------------------------------------------------------------------

# Registers that launch into or capture from the bank pins, on both sides.
set port_registers {}
foreach cell [concat [get_fanout -from $bank_loads -endpoints_only -flat -only_cells] \
                     [get_fanin -to $bank_drivers -startpoints_only -flat -only_cells] \
                     [get_fanin -to $bank_loads -startpoints_only -flat -only_cells] \
                     [get_fanout -from $bank_drivers -endpoints_only -flat -only_cells]] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set port_registers $name [dict get $arrivals $name]
    }
  }
}
set skew {}
set skew_pin {}
dict for {name time} $port_registers {
  set level [level_of $name]
  set offset [expr {abs($time - [dict get $mean $level])}]
  if {![dict exists $skew $level] || $offset > [dict get $skew $level]} {
    dict set skew $level $offset
    dict set skew_pin $level $name
  }
}
set skew_top  [expr {[dict exists $skew top] ? [dict get $skew top] : -1}]
set skew_top_pin [expr {[dict exists $skew_pin top] ? [dict get $skew_pin top] : "none"}]
set skew_bank -1
set skew_bank_pin none
foreach bank $banks {
  if {[dict exists $skew $bank] && [dict get $skew $bank] > $skew_bank} {
    set skew_bank [dict get $skew $bank]
    set skew_bank_pin [dict get $skew_pin $bank]
  }
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

proc tightest {rows} {
  return [lindex [lsort -real -index 5 $rows] 0]
}

if {$corner eq "SS"} {
  set tightest [lindex [lsort -real -decreasing -index 4 [lmap row $rows {
    lassign $row group kind count west east where worst limit sdc
    list $group $where $worst $sdc [expr {$sdc eq "" ? 1e9 : $worst - $sdc}]
  }]] 0]
  lassign $tightest group where worst sdc
  set passed [expr {![llength $over] && ![llength $short] && ![llength $mismatch] && ![llength $unmeasured] && $clocks eq "propagated"}]
  set text [format "%d of %d port groups within budget, worst %s at %s (%.1f against %s ps); %d pins unmeasured; %s clocks; table %s" \
    [expr {[llength $rows] - [llength $over] - [llength $short]}] [llength $rows] $group $where $worst $sdc \
    [llength $unmeasured] $clocks $budget_table]
  if {[llength $over]} {
    append text "; over or unbudgeted: [join [lrange $over 0 4] {, }]"
  }
  if {[llength $short]} {
    append text "; budget beyond the bank limit: [join [lrange $short 0 4] {, }]"
  }
  if {[llength $mismatch]} {
    append text "; constraints and configuration differ: [join [lrange $mismatch 0 2] {, }]"
  }
  result [expr {$passed ? "PASS" : "FAIL"}] $text

  # The edge of every input group, the tightest named.
  set label edges/$mode/$corner
  lassign [tightest $edge_rows] group count where worst budget margin
  set edges_passed [expr {[llength $edge_rows] && ![llength $slow] && $budget ne "" && $clocks eq "propagated"}]
  set text [format "%d of %d input groups within their edge, tightest %s at %s (%.1f against %s ps)" \
    [expr {[llength $edge_rows] - [llength $slow]}] [llength $edge_rows] $group $where $worst [number $budget]]
  if {[llength $slow]} {
    append text "; edge beyond the budget: [join [lrange $slow 0 4] {, }]"
  }
  result [expr {$edges_passed ? "PASS" : "FAIL"}] $text
  set passed [expr {$passed && $edges_passed}]
} else {
  set label hold/$mode/$corner
  lassign [tightest $hold_rows] group count where worst budget margin
  set passed [expr {[llength $hold_rows] && ![llength $early_groups] && ![llength $mismatch]
                    && ![llength $unmeasured] && $budget ne "" && $clocks eq "propagated"}]
  set text [format "%d of %d port groups within the -min budget, least margin %s at %s (%.1f ps against %s); %d pins unmeasured; %s clocks; table %s" \
    [expr {[llength $hold_rows] - [llength $early_groups]}] [llength $hold_rows] $group $where $margin [number $budget] \
    [llength $unmeasured] $clocks $budget_table]
  if {[llength $early_groups]} {
    append text "; earlier than the budget: [join [lrange $early_groups 0 4] {, }]"
  }
  set report [open ${prefix}_hold.rpt w]
  close $report
  foreach row [lrange [lsort -real -index 5 $hold_rows] 0 4] {
    report_checks -path_delay min -through [get_pins [lindex $row 2]] -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> ${prefix}_hold.rpt
  }
  if {[llength $mismatch]} {
    append text "; constraints and configuration differ: [join [lrange $mismatch 0 2] {, }]"
  }
  result [expr {$passed ? "PASS" : "FAIL"}] $text
}

set label skew/$mode/$corner
set skew_passed [expr {$clocks eq "propagated" && $skew_top >= 0 && $skew_bank >= 0
                       && $skew_top <= $skew_limit && $skew_bank <= $skew_limit}]
result [expr {$skew_passed ? "PASS" : "FAIL"}] \
  [format "port registers from their level's mean: top %.1f ps (%s), banks %.1f ps (%s), %d registers; %.1f ps at most; %s clocks" \
    $skew_top $skew_top_pin $skew_bank $skew_bank_pin [dict size $port_registers] $skew_limit $clocks]

close $summary
exit [expr {!($passed && $skew_passed)}]
