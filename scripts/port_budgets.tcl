# ============================================================================
# port_budgets.tcl
# Bank port budgets and port register skew, flat
# ============================================================================

set script scripts/port_budgets.tcl
set check  budgets
source [file dirname [info script]]/flat_design.tcl

set top_def      $::env(TOP_DEF)
set bank_config  $::env(BANK_CONFIG)
set budget_table $::env(BUDGET_TABLE)
set period       [get_property [get_clocks clk] period]
set uncertainty  30.0
set skew_limit   [expr {max(0.05 * $period, 30.0)}]
set step         10.0

foreach file [list $top_def $bank_config] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}
if {$mode ne "func"} {
  give_up "budgets are measured in func only"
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
# which the port commands only record their ports and delays.
set reader [interp create]
$reader eval {
  rename source real_source
  proc source {file} {
    if {[string match /opt/signoff/* $file]} return
    uplevel #0 [list real_source $file]
  }
  set delays {}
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
  proc record {kind arguments} {
    set max ""
    set index 0
    while {$index < [llength $arguments] - 1} {
      set word [lindex $arguments $index]
      switch -- $word {
        -max            { set max [lindex $arguments [incr index]] }
        -clock          -
        -reference_pin  -
        -min            { incr index }
      }
      incr index
    }
    if {$max ne ""} {
      set ports [lindex $arguments end]
      if {[lindex $ports 0] eq "port"} {
        set ports [lrange $ports 1 end]
      }
      lappend ::delays [list $kind $max $ports]
    }
  }
  proc set_input_delay  {args} { record input  $args }
  proc set_output_delay {args} { record output $args }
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
set constant_ports [$reader eval {set constants}]
set clock_ports [$reader eval {set clock_ports}]
interp delete $reader

# The last delay that names a port binds it, as in the constraints.
proc sdc_budget {port kind} {
  set budget ""
  foreach entry $::sdc_delays {
    lassign $entry entry_kind max patterns
    if {$entry_kind ne $kind} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set budget $max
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
set used {}
set limits {}
set unmeasured {}
set unread {}
set held {}
set bank_loads {}
set bank_drivers {}
foreach bank $banks {
  set bank_mean [dict get $mean $bank]
  foreach pin [get_pins -of_objects [get_cells $bank]] {
    set port [lindex [split [get_full_name $pin] /] end]
    set direction [get_property $pin direction]
    if {$port in $clock_ports} continue
    if {$port in $constant_ports} {
      lappend held $bank/$port
      continue
    }
    set net [get_nets -quiet $bank/$port]
    set inner {}
    foreach item [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      if {![get_property $item is_hierarchical]} {
        lappend inner $item
      }
    }
    if {![llength $inner]} {
      lappend unmeasured $bank/$port
      continue
    }
    set share ""
    set bound ""
    foreach leaf $inner {
      if {$direction eq "input"} {
        lappend bank_loads $leaf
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

set table [open $budget_table w]
puts $table "# Written by scripts/port_budgets.tcl from $top_netlist, $top_spef and $bank_spef"
puts $table "# at $corner in $mode with $clocks clocks. Shares are outside the bank, in ps from the"
puts $table "# mean clock arrival at the copy's own registers; R0 is the west column, MY the east."
puts $table "# The bank limit is the largest share that the bank's own paths leave, over all"
puts $table "# copies and pins. The proposal splits the room between worst share and limit"
puts $table "# evenly, in steps of $step ps; with less than two steps of room it is the worst"
puts $table "# share and one step, and the bank has to gain what it lies above the limit."
puts $table [format "%-22s %-6s %5s %8s %8s %-30s %8s %8s %8s %8s %8s %6s  %s" \
  group kind ports R0 MY worst_pin worst limit constraint config proposed gain verdict]
foreach row $rows {
  lassign $row group kind count west east where worst limit sdc config proposed gain verdict
  puts $table [format "%-22s %-6s %5d %8.1f %8.1f %-30s %8.1f %8s %8s %8s %8.0f %6.1f  %s" \
    $group $kind $count $west $east $where $worst [number $limit] [number $sdc] [number $config] \
    $proposed $gain $verdict]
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

set label skew/$mode/$corner
set skew_passed [expr {$clocks eq "propagated" && $skew_top >= 0 && $skew_bank >= 0
                       && $skew_top <= $skew_limit && $skew_bank <= $skew_limit}]
result [expr {$skew_passed ? "PASS" : "FAIL"}] \
  [format "port registers from their level's mean: top %.1f ps (%s), banks %.1f ps (%s), %d registers; %.1f ps at most; %s clocks" \
    $skew_top $skew_top_pin $skew_bank $skew_bank_pin [dict size $port_registers] $skew_limit $clocks]

close $summary
exit [expr {!($passed && $skew_passed)}]
