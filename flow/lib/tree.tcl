# ============================================================================
# tree.tcl
# Early clock feeds for macro and partition clock pins
# ============================================================================

# The tree builder would put SRAMs and partitions on a macro tree of their
# own, balanced to the registers. Their clock pins are taken off the clock
# net before the tree is built. Afterwards they get a tree of their own
# from the clock's root, and a delay chain ahead of whichever tree is the
# earlier brings them the requested advance ahead of the mean register
# arrival, so that an SRAM is clocked early and a partition's own insertion
# delay is allowed for.

proc detach_clock_pins {sinks} {
  set detached {}
  foreach sink $sinks {
    lassign $sink master_pattern pin_name advance
    foreach inst [instances_of_master $master_pattern] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      lappend detached [list $iterm [$net getName] $advance]
    }
  }
  puts "Clock pins taken off their nets before the tree: [llength $detached]"
  return $detached
}

# Nets of the tree grown from a clock net, through buffers and inverters
# only, with the pin that drives each.
proc tree_nets {root_name} {
  set root [[block] findNet $root_name]
  set found [list [list $root NULL]]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|CKINV|INV)} $master]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL"} continue
        lappend found [list $next $output]
        lappend queue $next
      }
    }
  }
  return $found
}

# Mean arrival at the register clock pins that a tree reaches directly.
proc mean_register_arrival {nets} {
  set total 0.0
  set count 0
  foreach entry $nets {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {![[$inst getMaster] isSequential]} continue
      if {![$iterm isInputSignal]} continue
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || ![get_property $pin is_register_clock]} continue
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock pins found on the tree"
  }
  return [expr {$total / $count}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne "NULL"} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds the tree of the detached pins of each clock and matches its delay
# to the register tree, one buffer of the chain at a time.
proc feed_early_pins {detached} {
  set groups {}
  foreach entry $detached {
    lassign $entry iterm root_name advance
    dict lappend groups $root_name [list $iterm $advance]
  }
  set report {}
  dict for {root_name members} $groups {
    set root_net [[block] findNet $root_name]
    set advance [lindex $members 0 1]
    set iterms [lmap member $members {lindex $member 0}]

    # Drivers of the register tree on the root net
    set register_roots {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend register_roots $iterm
      }
    }

    # Root buffer at the centre of the pins, and their own tree
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [iterm_location $iterm] px py
      set x [expr {$x + $px / [llength $iterms]}]
      set y [expr {$y + $py / [llength $iterms]}]
    }
    set master [[ord::get_db] findMaster $::early_root_buffer]
    set buffer [odb::dbInst_create [block] $master ${root_name}_early_root]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set early_net [odb::dbNet_create [block] ${root_name}_early]
    $early_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $early_net
    foreach iterm $iterms {
      $iterm connect $early_net
    }
    clock_tree_synthesis -clk_nets ${root_name}_early -buf_list $::tree_buffers \
      -root_buf $::early_root_buffer -max_skew $::early_max_skew
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Delay chain ahead of the earlier tree, grown until the error changes
    # sign; the last buffer goes again if it left the larger error.
    set side ""
    set last {}
    set chain 0
    while {1} {
      set error [early_error $root_name $iterms $advance]
      if {abs($error) <= $::early_tolerance || $chain >= $::early_delay_limit} break
      set wanted [expr {$error > 0 ? "pins" : "registers"}]
      if {$side eq ""} {
        set side $wanted
      } elseif {$side ne $wanted} {
        if {abs($error) > abs($last_error)} {
          remove_delay_buffer $last
          estimate_parasitics -placement
          early_error $root_name $iterms $advance
        }
        break
      }
      if {$side eq "pins"} {
        set loads [list [buffer_input_name $buffer]]
      } else {
        set loads [lmap iterm $register_roots {buffer_input_name [$iterm getInst]}]
      }
      insert_buffer -load_pins $loads -load_pins_on_diff_nets -buffer_cell $::early_delay_buffer \
        -buffer_name ${root_name}_delay -net_name ${root_name}_delay
      set load [lindex $loads 0]
      set last [[[[sta::sta_to_db_pin [sta::find_pin $load]] getNet] getFirstOutput] getInst]
      set last_error $error
      estimate_parasitics -placement
      incr chain
    }
    foreach iterm $iterms {
      lappend report [list $iterm $root_name $advance]
    }
  }
  return $report
}

proc early_error {root_name iterms advance} {
  set mean [mean_register_arrival [tree_nets $root_name]]
  set arrival [mean_pin_arrival $iterms]
  set error [expr {$mean - $advance - $arrival}]
  puts [format "Early pins of %s: registers %.1f ps, pins %.1f ps, %.1f ps from the target" \
    $root_name $mean $arrival $error]
  return $error
}

# Takes a buffer of the delay chain out again, its loads back on its input.
proc remove_delay_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc buffer_input_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "[$inst getName] has no input"
}

proc mean_pin_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Arrival at each early pin against the mean register arrival of its clock.
proc report_early_pins {report file} {
  set means {}
  set stream [open $file w]
  puts $stream [format "%-36s %-10s %9s %9s %9s %9s" instance clock mean_ps pin_ps early_ps target_ps]
  foreach entry $report {
    lassign $entry iterm root advance
    if {![dict exists $means $root]} {
      dict set means $root [mean_register_arrival [tree_nets $root]]
    }
    set mean [dict get $means $root]
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    puts $stream [format "%-36s %-10s %9.1f %9.1f %9.1f %9.1f" [[$iterm getInst] getName] $root \
      $mean $arrival [expr {$mean - $arrival}] $advance]
  }
  close $stream
}
