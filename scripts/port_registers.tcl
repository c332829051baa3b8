# ============================================================================
# port_registers.tcl
# Distance from each top port pin to its register
# ============================================================================

set report_dir $::env(REPORT_DIR)
set limit      150.0
file mkdir $report_dir

set summary [open $report_dir/port_registers_summary.txt w]
puts $summary "# written by scripts/port_registers.tcl"
set failures 0
proc result {passed name text} {
  set line [format "%-4s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  puts $line
  puts $::summary $line
  if {!$passed} {
    incr ::failures
  }
}
proc give_up {text} {
  result 0 ports/inputs $text
  close $::summary
  exit 1
}

foreach name {TOP_DEF TOP_CONFIG TECH_LEF CELL_LEFS PARTITION_LEFS LIB_SS} {
  if {![info exists ::env($name)]} {
    give_up "$name not set"
  }
}
set top_def    $::env(TOP_DEF)
set top_config $::env(TOP_CONFIG)
foreach file [concat $top_def $top_config $::env(TECH_LEF) $::env(CELL_LEFS) $::env(PARTITION_LEFS) $::env(LIB_SS)] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Ports left out
# ----------------------------------------------------------------------------

# Clocks and the asynchronous resets feed the tree and the reset
# synchronizers, not a data register. The scan and test ports are static in
# the functional modes and timed only at the 100 MHz shift clock, and the
# chain ends of scan_in and scan_out are chosen by the stitcher. The ring
# runs at 250 MHz with 1.6 ns port delays, which leaves some 2.4 ns for the
# wire, so its registers need not stand at the pins.
set excluded {
  clk            clock
  ring_clk       clock
  rst_n          "asynchronous reset"
  ring_rst_n     "asynchronous reset"
  scan_en        scan
  test_mode      scan
  scan_in*       scan
  scan_out*      scan
  ring_in_*      ring
  ring_out_*     ring
}

# A port path may hold buffers and inverters and one gate. ftq_ready selects
# and enables the 72-bit output register, which synthesis and repair build
# as four to five gates, so the walk follows it through up to eight.
set gate_limit 1
set deep_ports {
  ftq_ready 8
}

# A port that reaches no register passes only when the sign-off
# configuration allows it as an unread input.
set unread {}
set entry {}
set channel [open $top_config]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[string match {\[*} $line]} {
    set entry [expr {$line eq {[[allow]]} ? "allow" : ""}]
  } elseif {$entry eq "allow" && [regexp {^what\s*=\s*"(\w+)"} $line -> what]} {
    set entry [expr {$what eq "unread_input" ? "unread" : ""}]
  } elseif {$entry eq "unread" && [regexp {^names\s*=\s*\[(.*)\]$} $line -> names]} {
    lappend unread {*}[regexp -all -inline {[^\s",]+} $names]
  }
}
close $channel

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIB_SS) {
  read_liberty $library
}
read_def $top_def
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]

# Each master is a register (flops, latches and clock gates), a partition,
# a buffer or inverter, or a logic gate.
set kinds {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master isBlock]} {
      dict set kinds $name partition
    } elseif {[$master isSequential]} {
      dict set kinds $name register
    } else {
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell] && ([$cell is_buffer] || [$cell is_inverter])} {
        dict set kinds $name buffer
      } else {
        dict set kinds $name gate
      }
    }
  }
}

proc kind_of {inst} {
  return [dict get $::kinds [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $::unit}] [expr {$y / $::unit}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Walks from a port's net through buffers, inverters and gates up to the
# port's allowance. Inputs end at register input pins, outputs at register
# output pins. Each path that ends elsewhere is noted with its reason.
proc walk {net direction gates allowed path} {
  if {[dict exists $::seen [$net getId]]} return
  dict set ::seen [$net getId] 1
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $direction} {
      lappend ends $iterm
    }
  }
  if {![llength $ends]} {
    lappend ::stray "[$net getName] has no [expr {$direction eq "INPUT" ? "load" : "driver"}]"
  }
  set next [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
  foreach iterm $ends {
    set inst [$iterm getInst]
    switch [kind_of $inst] {
      register {
        lappend ::found [list $iterm [concat $path [[$inst getMaster] getName]]]
      }
      partition {
        lappend ::stray "reaches partition pin [pin_name $iterm]"
      }
      buffer -
      gate {
        set used [expr {$gates + ([kind_of $inst] eq "gate")}]
        if {$used > $allowed} {
          lappend ::stray "gate [expr {$allowed + 1}] at [pin_name $iterm]"
          continue
        }
        set others [signal_iterms $inst $next]
        if {![llength $others]} {
          lappend ::stray "constant from [pin_name $iterm]"
        }
        foreach other $others {
          set other_net [$other getNet]
          if {$other_net ne "NULL"} {
            walk $other_net $direction $used $allowed [concat $path [[$inst getMaster] getName]]
          }
        }
      }
    }
  }
}

proc skipped {name} {
  foreach {pattern reason} $::excluded {
    if {[string match $pattern $name]} {
      return $reason
    }
  }
  return ""
}

set table [open $report_dir/port_registers.txt w]
puts $table "# written by scripts/port_registers.tcl from $top_def"
puts $table "# Manhattan distance from the port pin centre to the register's data"
puts $table "# input (inputs) or output (outputs) pin, limit $limit um"
proc row {port direction distance register path} {
  puts $::table [string trimright [format "%-22s %-6s %8s  %-48s %s" $port [string tolower $direction] $distance $register $path]]
}
row port dir um register path

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] $bterm
  }
}

set groups {}
set counts {}
set unmeasured {}
set listed {}
foreach name [lsort -dictionary [dict keys $ports]] {
  set bterm [dict get $ports $name]
  set reason [skipped $name]
  if {$reason ne ""} {
    row $name [$bterm getIoType] - "left out" $reason
    continue
  }
  set group [regsub {\[\d+\]$} $name ""]
  set direction [$bterm getIoType]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]

  set ::seen {}
  set ::found {}
  set ::stray {}
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    set ::stray [list "no placed pin or net"]
  } else {
    set allowed [expr {[dict exists $deep_ports $name] ? [dict get $deep_ports $name] : $gate_limit}]
    walk $net $direction 0 $allowed {}
  }

  if {![llength $::found] || [llength $::stray]} {
    if {$name in $unread && ![llength $::found]} {
      lappend listed $name
      row $name $direction - "listed as unread" ""
    } else {
      lappend unmeasured "$name ([lindex $::stray 0])"
      row $name $direction - unmeasured [join $::stray {; }]
    }
    continue
  }

  foreach item $::found {
    lassign $item iterm path
    lassign [pin_location $iterm] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    row $name $direction [format %.1f $distance] [pin_name $iterm] [join $path { > }]
    if {![dict exists $groups $group] || $distance > [lindex [dict get $groups $group] 0]} {
      dict set groups $group [list $distance $name [pin_name $iterm]]
    }
  }
  dict incr counts $group
}
close $table

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

if {![dict size $groups]} {
  give_up "no port register found in $top_def"
}
dict for {group worst} $groups {
  lassign $worst distance port register
  set allowance [expr {[dict exists $deep_ports $group] ? ", [dict get $deep_ports $group] gates allowed" : ""}]
  result [expr {$distance <= $limit}] ports/$group \
    [format "%.1f um worst of %d ports, %s at %s (%.0f um at most%s)" \
      $distance [dict get $counts $group] $port $register $limit $allowance]
}
result [expr {![llength $unmeasured]}] ports/unmeasured \
  [expr {[llength $unmeasured] ? "[llength $unmeasured] ports: [join [lrange $unmeasured 0 9] {, }]" : "none, [llength $listed] listed as unread"}]

close $summary
exit [expr {$failures > 0}]
