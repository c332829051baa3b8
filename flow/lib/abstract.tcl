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

# ----------------------------------------------------------------------------
# Budget view
# ----------------------------------------------------------------------------

# The level above is laid out against the port budgets rather than against
# the partition's measured paths. In a copy of the slow view, each port path
# that meets its budget is lengthened by its slack, on the wire between the
# port and the partition's first or last cell, so that the top cannot take
# what the partition leaves. The late derate applies to that wire too.
# Sign-off and flat timing read the measured views.
proc lengthen_wire {from to extra} {
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach transition {rise fall} {
      set delay [get_property $edge delay_max_$transition]
      set_assigned_delay -net -$transition -max -from $from -to $to [expr {$delay + $extra}]
    }
  }
}

# The slack is taken with no load on the outputs and with sharp input
# edges, because the view's arcs follow the top's load and edge: the copy
# then meets each budget exactly with no load and a sharp edge, and keeps
# the top within it at any load and edge. Taken at the budgeted edge, the
# inputs left the top the bank's own gain from a sharper edge, up to 45 ps
# beyond an input budget.
if {$view eq "slow" && $::env(BUDGET_VIEW)} {
  set_load 0 [all_outputs]
  set_input_transition 0 [all_inputs -no_clocks]
  set derate_late 1.05
  set lengthened 0
  set data_ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port $data_ports {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20 || $slack <= 0} continue
    set extra [expr {$slack / $derate_late}]
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    if {[get_property $port direction] eq "input"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lengthen_wire $port $load $extra
      }
    } else {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lengthen_wire $driver $port $extra
      }
    }
    incr lengthened
  }
  set worst [lindex [lsort -real [lmap port $data_ports {
    set slack [get_property $port slack_max]
    expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : 1e9}
  }]] 0]
  puts [format "Budget view: %d ports lengthened, worst port slack now %.1f ps" $lengthened $worst]
  write_timing_model -library_name ${level}_budget_slow -cell_name $level $build_dir/${level}_budget_slow.lib

  # The view also holds the top to each input's budgeted edge: the pin's
  # slew limit becomes its edge budget, which the top's slew repair keeps
  # with its own margin. Where two patterns match a pin, the later binds,
  # as in the constraints.
  set edges {}
  set stream [open constraints/$level/budgets.csv]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] < 6 || [lindex $fields 1] ne "in"} continue
    if {![string is double -strict [lindex $fields 5]]} continue
    lappend edges [lindex $fields 0] [lindex $fields 5]
  }
  close $stream

  set library $build_dir/${level}_budget_slow.lib
  set stream [open $library]
  set lines [split [read $stream] "\n"]
  close $stream
  set pin ""
  set limited 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*max_transition : )[-0-9.eE+]+;} $line -> head]} {
      set edge ""
      foreach {pattern value} $edges {
        if {[string match $pattern $pin]} {
          set edge $value
        }
      }
      if {$edge ne ""} {
        set line [format "%s%.5f;" $head $edge]
        incr limited
      }
      set pin ""
    }
    lappend written $line
  }
  set stream [open $library w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  puts [format "Budget view: %d input pins limited to their budgeted edge" $limited]
}

# The measured fast view holds the top only to the partition's own hold
# requirement at each input, which lies below the input's -min budget where
# the partition's input path keeps hold slack of its own. A copy of the fast
# view raises each input's hold requirement to at least its budget, counted
# from the mean clock arrival at the partition's registers, so that the
# top's hold repair keeps to the budget. Inputs that every mode holds
# constant keep their measured requirement.
if {$view eq "fast" && $::env(BUDGET_VIEW)} {
  source $::env(FLOW_DIR)/lib/tree.tcl
  set mean_fast [mean_register_arrival [tree_nets clk]]
  set floors {}
  set stream [open constraints/$level/budgets.csv]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line ,]
    if {[llength $fields] < 6 || [lindex $fields 1] ne "in"} continue
    if {![string is double -strict [lindex $fields 2]]} continue
    if {[lindex $fields 0] in {scan_en test_mode bist_active}} continue
    set minimum [lindex $fields 2]
    if {[lindex $fields 4] eq "pct"} {
      set minimum [expr {$minimum * [get_property [get_clocks clk] period] / 100.0}]
    }
    lappend floors [lindex $fields 0] [expr {$mean_fast + $minimum}]
  }
  close $stream

  set stream [open $build_dir/${level}_fast.lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set floor ""
  set raised 0
  set pins {}
  set written {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set floor ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set floor ""
      if {$type eq "hold_rising" && [info exists pin]} {
        foreach {pattern value} $floors {
          if {[string match $pattern $pin]} {
            set floor $value
          }
        }
        if {$floor ne ""} {
          lappend pins $pin
        }
      }
    } elseif {$floor ne "" && [regexp {^(\s*(?:values\()?")([-0-9.eE+,]+)(".*)$} $line -> head numbers tail]} {
      set values {}
      foreach number [split $numbers ,] {
        if {$number < $floor} {
          set number [format "%.2f" $floor]
          incr raised
        }
        lappend values $number
      }
      set line "$head[join $values ,]$tail"
    }
    lappend written $line
  }
  set stream [open $build_dir/${level}_budget_fast.lib w]
  puts -nonewline $stream [string map [list "library (${level}_fast)" "library (${level}_budget_fast)"] [join $written "\n"]]
  close $stream
  puts [format "Budget view: mean clock arrival %.1f ps at FF, %d input pins with hold floors, %d table values raised" \
    $mean_fast [llength [lsort -unique $pins]] $raised]
}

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
