# ============================================================================
# port_registers.tcl
# Distance from each top port pin to its register
# ============================================================================

set report_dir $::env(REPORT_DIR)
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

foreach name {TOP_DEF TOP_CONFIG TOP_SETTINGS TECH_LEF CELL_LEFS PARTITION_LEFS LIB_SS} {
  if {![info exists ::env($name)]} {
    give_up "$name not set"
  }
}
set top_def    $::env(TOP_DEF)
set top_config $::env(TOP_CONFIG)
set top_settings $::env(TOP_SETTINGS)
foreach file [concat $top_def $top_config $top_settings $::env(TECH_LEF) $::env(CELL_LEFS) $::env(PARTITION_LEFS) $::env(LIB_SS)] {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set north_south_limit 150.0

# The port bands guide global placement only. Legalization and timing repair
# may move a register off its band, so the east and west windows and limits
# reach one band width beyond the band.
set band_allowance 4.0

# Halo, port band and pin margin of the floorplan settings
set settings [interp create]
if {[catch {$settings eval [list source $top_settings]} message]} {
  give_up "cannot read $top_settings: $message"
}
foreach name {bank_halo port_band_size mouth_margin} {
  if {![$settings eval [list info exists $name]]} {
    give_up "$name not set in $top_settings"
  }
  set $name [$settings eval [list set $name]]
}
interp delete $settings
lassign $port_band_size band_width band_height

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

# ----------------------------------------------------------------------------
# Spine and channel mouths
# ----------------------------------------------------------------------------

# The partitions stand in a west and an east column. The spine lies between
# them, and the gaps between the partitions of a column are its channel
# mouths, numbered from the south.
set die      [$block getDieArea]
set die_west  [expr {[$die xMin] / $unit}]
set die_east  [expr {[$die xMax] / $unit}]
set die_south [expr {[$die yMin] / $unit}]
set die_north [expr {[$die yMax] / $unit}]
set centre    [expr {($die_west + $die_east) / 2}]

set columns {west {} east {}}
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "partition"} continue
  set box [$inst getBBox]
  set low  [expr {[$box xMin] / $unit}]
  set high [expr {[$box xMax] / $unit}]
  set side [expr {($low + $high) / 2 < $centre ? "west" : "east"}]
  dict lappend columns $side [list [expr {[$box yMin] / $unit}] [expr {[$box yMax] / $unit}] $low $high]
}
foreach side {west east} {
  if {[llength [dict get $columns $side]] < 2} {
    give_up "fewer than two partitions in the $side column of $top_def"
  }
}

set spine_west $die_west
foreach bank [dict get $columns west] {
  set spine_west [expr {max($spine_west, [lindex $bank 3])}]
}
set spine_east $die_east
foreach bank [dict get $columns east] {
  set spine_east [expr {min($spine_east, [lindex $bank 2])}]
}

set mouths {}
foreach side {west east} {
  set previous ""
  set spans {}
  foreach bank [lsort -real -index 0 [dict get $columns $side]] {
    if {$previous ne "" && [lindex $bank 0] > $previous} {
      lappend spans [list $previous [lindex $bank 0]]
    }
    set previous [lindex $bank 1]
  }
  dict set mouths $side $spans
}

# Edge of the nearest die side
proc side_of {x y} {
  set gaps [list \
    [expr {$x - $::die_west}]  west \
    [expr {$::die_east - $x}]  east \
    [expr {$y - $::die_south}] south \
    [expr {$::die_north - $y}] north]
  return [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
}

# Limit and register window of a port pin. A north or south register may
# stand anywhere within the limit. An east or west register stands in the
# spine beside the mouth that holds the pin: within the halo, the band width
# and the allowance of the spine edge, and within half the band height and
# the allowance of the mouth's centre line.
proc port_rule {side x y} {
  if {$side in {north south}} {
    return [list $::north_south_limit {}]
  }
  set index 0
  foreach span [dict get $::mouths $side] {
    lassign $span low high
    if {$y >= $low && $y <= $high} {
      set middle [expr {($low + $high) / 2}]
      set depth  [expr {$::bank_halo + $::band_width + $::band_allowance}]
      set reach  [expr {$::band_height / 2 + $::band_allowance}]
      if {$side eq "east"} {
        set crossing [expr {$::die_east - $::spine_east}]
        set window [list [expr {$::spine_east - $depth}] [expr {$middle - $reach}] $::spine_east [expr {$middle + $reach}]]
      } else {
        set crossing [expr {$::spine_west - $::die_west}]
        set window [list $::spine_west [expr {$middle - $reach}] [expr {$::spine_west + $depth}] [expr {$middle + $reach}]]
      }
      set limit [expr {$crossing + $depth + ($high - $low) / 2 - $::mouth_margin + $::band_height / 2}]
      return [list $limit [concat $index $window]]
    }
    incr index
  }
  return [list 0.0 none]
}

proc inside {window x y} {
  lassign $window index x_low y_low x_high y_high
  return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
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
puts $table "# input (inputs) or output (outputs) pin; east and west registers marked"
puts $table "# off when they stand outside the window beside their channel mouth"
puts $table [format "# spine %.3f to %.3f um, band %.1f x %.1f um, halo %.1f um, allowance %.1f um" \
  $spine_west $spine_east $band_width $band_height $bank_halo $band_allowance]
foreach side {west east} {
  set spans {}
  foreach span [dict get $mouths $side] {
    lappend spans [format "%.3f to %.3f" {*}$span]
  }
  puts $table "# $side mouths from the south: [join $spans {, }] um"
}
proc row {port direction side distance limit register path} {
  puts $::table [string trimright [format "%-22s %-6s %-5s %8s %7s  %-48s %s" $port [string tolower $direction] $side $distance $limit $register $path]]
}
row port dir side um limit register path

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
    row $name [$bterm getIoType] - - - "left out" $reason
    continue
  }
  set group [regsub {\[\d+\]$} $name ""]
  set direction [$bterm getIoType]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set side [side_of $port_x $port_y]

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
  lassign [port_rule $side $port_x $port_y] limit window
  if {$window eq "none"} {
    lappend ::stray "pin at [format %.3f $port_y] um lies in no $side channel mouth"
  }

  if {![llength $::found] || [llength $::stray]} {
    if {$name in $unread && ![llength $::found]} {
      lappend listed $name
      row $name $direction $side - - "listed as unread" ""
    } else {
      lappend unmeasured "$name ([lindex $::stray 0])"
      row $name $direction $side - - unmeasured [join $::stray {; }]
    }
    continue
  }

  if {![dict exists $groups $group]} {
    dict set groups $group [dict create distance -1 side $side limit $limit over 0 off {} mouths {}]
  }
  foreach item $::found {
    lassign $item iterm path
    lassign [pin_location $iterm] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set register [pin_name $iterm]
    set mark ""
    if {[llength $window]} {
      dict set groups $group mouths [lsort -unique [concat [dict get $groups $group mouths] [lindex $window 0]]]
      if {![inside $window $x $y]} {
        set mark "off "
        dict set groups $group off [concat [dict get $groups $group off] [list [format "%s at %.1f, %.1f um" $register $x $y]]]
      }
    }
    row $name $direction $side [format %.1f $distance] [format %.1f $limit] "$mark$register" [join $path { > }]
    if {$distance > $limit} {
      dict set groups $group over [expr {[dict get $groups $group over] + 1}]
    }
    if {$distance > [dict get $groups $group distance]} {
      dict set groups $group distance $distance
      dict set groups $group limit $limit
      dict set groups $group side $side
      dict set groups $group port $name
      dict set groups $group register $register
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
  set off [dict get $worst off]
  set allowance [expr {[dict exists $deep_ports $group] ? ", [dict get $deep_ports $group] gates allowed" : ""}]
  set text [format "%.1f um worst of %d ports, %s at %s (%s, %.1f um at most%s)" \
    [dict get $worst distance] [dict get $counts $group] [dict get $worst port] \
    [dict get $worst register] [dict get $worst side] [dict get $worst limit] $allowance]
  if {[dict get $worst over]} {
    append text ", [dict get $worst over] over the limit"
  }
  set mouths [dict get $worst mouths]
  if {[llength $off]} {
    append text ", [llength $off] off the window of mouth [join $mouths {, }]: [lindex $off 0]"
  } elseif {[llength $mouths]} {
    append text ", all beside mouth [join $mouths {, }]"
  }
  result [expr {![dict get $worst over] && ![llength $off]}] ports/$group $text
}
result [expr {![llength $unmeasured]}] ports/unmeasured \
  [expr {[llength $unmeasured] ? "[llength $unmeasured] ports: [join [lrange $unmeasured 0 9] {, }]" : "none, [llength $listed] listed as unread"}]

close $summary
exit [expr {$failures > 0}]
