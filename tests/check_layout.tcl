# ============================================================================
# check_layout.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

# Run by OpenROAD from the project root:
#   LEVEL=btb_bank DEF=build/btb_bank/place.def openroad -exit -no_init tests/check_layout.tcl
# SETTINGS (default flow/$LEVEL/setup.tcl) and TECH_LEF, CELL_LEFS,
# MACRO_LEFS, PARTITION_LEFS (default the kit's and the bank's abstract) may
# be given in the environment as well.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level    [setting LEVEL ""]
set def_file [setting DEF ""]
if {$level ni {btb_bank stonefish_btb} || $def_file eq ""} {
  puts "usage: LEVEL=btb_bank|stonefish_btb DEF=file.def openroad -exit -no_init tests/check_layout.tcl"
  exit 2
}
set settings_file [setting SETTINGS flow/$level/setup.tcl]

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

# The outline is sized at 62% of the synthesized cells and macros. The scan
# swap and placement repair add about two points on top, hence the window.
set target_utilization 62.0
set utilization_window 3.0
set max_chain_length   300
set max_channel        10.0
set pair_channel       {5.0 12.0}
set top_layer          [dict get {btb_bank 6 stonefish_btb 7} $level]
set l2_orients         {MY R0 MY R0}
set l1_orient          MY

# Pin sides of the top by port name; every bank pin is on the east edge.
set top_sides {
  ftq_*       north
  fill_out_*  north
  resolve_*   south
  fill_in_*   south
  dp_report*  east
  dp_override* east
  *           west
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0

proc judge {name passed text} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $text]
  } else {
    puts [format "FAIL  %-28s %s" $name $text]
    incr ::failures
  }
}

proc some {items} {
  set shown [lrange $items 0 2]
  if {[llength $items] > 3} {
    lappend shown "and [expr {[llength $items] - 3}] more"
  }
  return [join $shown ", "]
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set tech_lef [setting TECH_LEF $platform/asap7_tech_1x_201209.lef]
set cell_lefs [setting CELL_LEFS [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef]]
set macro_lefs [setting MACRO_LEFS [list $platform/fakeram_256x128.lef $platform/fakeram7_64x256.lef]]
set partition_lefs [setting PARTITION_LEFS \
  [expr {$level eq "stonefish_btb" ? "build/btb_bank/btb_bank.lef" : ""}]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set tech  [[ord::get_db] getTech]

proc um {value} {
  return [expr {$value / $::unit}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

# The highest metal named in a setting such as "M2-M6" or {M4 M6}.
proc highest_layer {text} {
  set highest 0
  foreach number [regexp -all -inline {M(\d+)} $text] {
    if {[string is integer $number] && $number > $highest} {
      set highest $number
    }
  }
  return $highest
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

# The settings are plain assignments, read in an interpreter of their own so
# that they cannot change this script.
set reader [interp create]
if {[catch {$reader eval [list source $settings_file]} message]} {
  judge settings/read 0 "$settings_file: $message"
}
proc flow {name} {
  if {[$::reader eval [list info exists $name]]} {
    return [$::reader eval [list set $name]]
  }
  return ""
}

if {$level eq "btb_bank"} {
  set utilization [flow utilization]
  judge settings/utilization \
    [expr {[string is double -strict $utilization] && abs(100 * $utilization - $target_utilization) < 0.01}] \
    "utilization = $utilization (target [expr {$target_utilization / 100}])"
  judge settings/orientation \
    [expr {[flow l2_orients] eq $l2_orients && [flow l1_orient] eq $l1_orient}] \
    "L2 ways [flow l2_orients], L1 [flow l1_orient] (target $l2_orients, $l1_orient)"
}

# Pin layers by edge: the bank has one setting, the top one for the spine
# ends (north and south) and one for the channel mouths (east and west).
if {$level eq "btb_bank"} {
  set edge_layers [dict create east pin_layers]
} else {
  set edge_layers [dict create north spine_pin_layers south spine_pin_layers \
    east channel_pin_layers west channel_pin_layers]
}

foreach name [lsort -unique [concat signal_layers clock_layers [dict values $edge_layers]]] {
  set value [flow $name]
  judge settings/$name [expr {$value ne "" && [highest_layer $value] <= $top_layer}] \
    "$name = {$value} (M$top_layer at most)"
}

set length [flow scan_max_length]
judge settings/scan_max_length \
  [expr {[string is integer -strict $length] && $length <= $max_chain_length}] \
  "scan_max_length = $length ($max_chain_length at most)"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area   0.0
set macro_area  0.0
set macros      {}
set cells       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}

if {$level eq "btb_bank"} {
  set measured [expr {100 * ($cell_area + $macro_area) / $core_area}]
  judge floorplan/utilization \
    [expr {abs($measured - $target_utilization) <= $utilization_window}] \
    [format "%.1f%% of %.0f um2 core, cells %.0f um2 and macros %.0f um2 (target %.0f%%, within %.0f points)" \
      $measured $core_area $cell_area $macro_area $target_utilization $utilization_window]
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Standard cells placed inside any of the boxes
proc cells_inside {boxes} {
  set found {}
  foreach inst $::cells {
    if {![$inst isPlaced]} continue
    set box [box_of $inst]
    foreach keep_out $boxes {
      if {[overlaps $box $keep_out]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

proc of_master {insts name} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc by_x {insts} {
  set pairs [lmap inst $insts {list [lindex [box_of $inst] 0] $inst}]
  return [lmap pair [lsort -real -index 0 $pairs] {lindex $pair 1}]
}

set halos {}
set no_halo {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend no_halo [$inst getName]
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  lappend halos [list [expr {$x0 - [um [$halo xMin]]}] [expr {$y0 - [um [$halo yMin]]}] \
                      [expr {$x1 + [um [$halo xMax]]}] [expr {$y1 + [um [$halo yMax]]}]]
}

if {$level eq "btb_bank"} {
  set l2 [by_x [of_master $macros fakeram_256x128]]
  set l1 [of_master $macros fakeram7_64x256]
  set row [concat $l2 $l1]
  set orients [lmap inst $row {$inst getOrient}]
  judge macros/count [expr {[llength $l2] == 4 && [llength $l1] == 1}] \
    "[llength $l2] fakeram_256x128 and [llength $l1] fakeram7_64x256 (4 and 1)"
  judge macros/orientation [expr {$orients eq [concat $l2_orients $l1_orient]}] \
    "west to east: $orients (target $l2_orients $l1_orient)"

  set order [by_x $row]
  set west [expr {[llength $order] ? [lindex [box_of [lindex $order 0]] 0] : -1}]
  judge macros/row [expr {$order eq $row && abs($west - [um [$core xMin]]) < 0.01}] \
    "the row starts at x = $west um, the core's west edge, and the L1 SRAM is the easternmost"

  set widths {}
  foreach {first second} $l2 {
    if {$second eq ""} continue
    lappend widths [format %.2f [expr {[lindex [box_of $second] 0] - [lindex [box_of $first] 2]}]]
  }
  lassign $pair_channel low high
  set good [expr {[llength $widths] == 2}]
  foreach width $widths {
    if {$width < $low || $width > $high} { set good 0 }
  }
  judge macros/pair_channels $good "[join $widths {, }] um between the pin sides of each L2 pair ($low to $high)"
} else {
  set banks [of_master $macros btb_bank]
  set middle [expr {([um [[$block getDieArea] xMin]] + [um [[$block getDieArea] xMax]]) / 2}]
  set wrong {}
  set columns {west {} east {}}
  foreach bank $banks {
    lassign [box_of $bank] x0 y0 x1 y1
    set side [expr {($x0 + $x1) / 2 < $middle ? "west" : "east"}]
    dict lappend columns $side $bank
    set wanted [dict get {west R0 east MY} $side]
    if {[$bank getOrient] ne $wanted} {
      lappend wrong "[$bank getName] [$bank getOrient] in the $side column"
    }
  }
  judge macros/count [expr {[llength [dict get $columns west]] == 4 && [llength [dict get $columns east]] == 4}] \
    "[llength [dict get $columns west]] banks west and [llength [dict get $columns east]] east of the spine (4 and 4)"
  judge macros/orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [some $wrong] : "west column R0, east column MY"}]

  # Plain channels between the banks of one column
  set channels {}
  set wide {}
  foreach side {west east} {
    set stack [lmap pair [lsort -real -index 0 [lmap bank [dict get $columns $side] {list [lindex [box_of $bank] 1] $bank}]] {lindex $pair 1}]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
      lassign [box_of $lower] x0 y0 x1 y1
      set gap [expr {[lindex [box_of $upper] 1] - $y1}]
      lappend channels [list $x0 $y1 $x1 [lindex [box_of $upper] 1]]
      if {$gap > $max_channel} {
        lappend wide [format "%s to %s %.2f um" [$lower getName] [$upper getName] $gap]
      }
    }
  }
  # Outline about 1.2 tall to 1 wide
  set outline [$block getDieArea]
  set ratio [expr {double([$outline dy]) / [$outline dx]}]
  judge floorplan/aspect [expr {$ratio >= 1.1 && $ratio <= 1.3}] \
    [format "%.2f tall to 1 wide (1.1 to 1.3)" $ratio]

  judge floorplan/channels [expr {![llength $wide]}] \
    [expr {[llength $wide] ? [some $wide] : "[llength $channels] channels between banks, none over $max_channel um"}]
  set inside [cells_inside $channels]
  judge keepout/channels [expr {![llength $inside]}] \
    [expr {[llength $inside] ? "[llength $inside] cells in the plain channels: [some $inside]" : "no cell in the plain channels"}]
}

judge keepout/halos [expr {![llength $no_halo]}] \
  [expr {[llength $no_halo] ? "no halo on [some $no_halo]" : "every macro has a halo"}]
set inside [cells_inside $halos]
judge keepout/macros [expr {![llength $inside]}] \
  [expr {[llength $inside] ? "[llength $inside] cells inside macro halos: [some $inside]" : "no cell inside a macro halo"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set misplaced {}
set off_layer {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted east
  if {$level eq "stonefish_btb"} {
    foreach {pattern side} $top_sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr counted
      set gaps [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      if {$side ne $wanted || [dict get $gaps $side] != 0} {
        lappend misplaced "$name on $side"
      }
      set layer [[$box getTechLayer] getName]
      set allowed [expr {[dict exists $edge_layers $wanted] ? [flow [dict get $edge_layers $wanted]] : ""}]
      if {[layer_level $layer] > $top_layer || $layer ni $allowed} {
        lappend off_layer "$name on $layer"
      }
    }
  }
}
judge pins/sides [expr {$counted && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their edge: [some $misplaced]" : "$counted pin shapes on their edges"}]
judge pins/layers [expr {$counted && ![llength $off_layer]}] \
  [expr {[llength $off_layer] ? "[llength $off_layer] pins off their layers: [some $off_layer]" : "every pin on the layers of its edge"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc master_has {inst pin} {
  return [expr {[[$inst getMaster] findMTerm $pin] ne "NULL"}]
}

# Cells that only pass a signal on: one input and one output
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next link of a chain from a net: a flop's scan input, a bank's scan
# input, or a scan output port, found through repeaters.
proc next_link {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [master_has $inst SE]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list bank $inst $pin]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set found [next_link [output_net $inst] [expr {$depth + 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_root {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[master_has $inst SI] && [master_has $inst SE]} {
    incr scan_flops
  }
}

set chain_count 0
set broken {}
set long {}
set mixed {}
set crossing {}
set longest 0
set domains {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} continue
  incr chain_count
  set flops 0
  set roots {}
  set banks {}
  set end ""
  set link [next_link [$bterm getNet]]
  for {set step 0} {[llength $link] && $step < 100000} {incr step} {
    lassign $link kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      incr flops
      set root [clock_root [$object findITerm CLK]]
      if {$root ni $roots} { lappend roots $root }
      set link [next_link [output_net $object]]
    } else {
      lappend banks "[$object getName]/$pin"
      set out [$object findITerm [string map {scan_in scan_out} $pin]]
      set link [expr {$out eq "NULL" ? {} : [next_link [$out getNet]]}]
    }
  }
  set longest [expr {max($longest, $flops)}]
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "$name ends at [expr {$end eq {} ? {no scan output} : $end}]"
  }
  if {$flops > $max_chain_length} {
    lappend long "$name with $flops flops"
  }
  if {[llength $roots] > 1} {
    lappend mixed "$name on [join $roots { and }]"
  } elseif {[llength $roots]} {
    dict lappend domains [lindex $roots 0] $index
  }
  if {[llength $banks] > 1 || ([llength $banks] && $flops)} {
    lappend crossing "$name through [join [concat $banks [expr {$flops ? "$flops top flops" : ""}]] {, }]"
  }
}

judge scan/stitched [expr {$scan_flops && $chain_count && ![llength $broken]}] \
  [expr {[llength $broken] ? "[llength $broken] of $chain_count chains broken: [some $broken]" : "$chain_count chains over $scan_flops scan flops"}]
judge scan/length [expr {$chain_count && ![llength $long]}] \
  [expr {[llength $long] ? "[some $long] ($max_chain_length at most)" : "longest chain $longest flops of this level ($max_chain_length at most)"}]
judge scan/clock_domain [expr {$chain_count && ![llength $mixed]}] \
  [expr {[llength $mixed] ? "chains over two clocks: [some $mixed]" : "each chain on one clock: [join [lmap {root chains} $domains {expr {[llength $chains] > 3 ? "$root [llength $chains] chains" : "$root chains [join $chains { }]"}}] {, }]"}]
judge scan/level [expr {$chain_count && ![llength $crossing]}] \
  [expr {[llength $crossing] ? "chains across levels: [some $crossing]" : "each chain within one level"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "CHECK_LAYOUT FAIL $level: $failures failed"
  exit 1
}
puts "CHECK_LAYOUT PASS $level"
exit 0
