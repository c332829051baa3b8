# ============================================================================
# common.tcl
# Kit loading and shared procedures of every stage
# ============================================================================

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set flow_dir   $::env(FLOW_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
  }
  read_timing_views
}

# The standard cells of the slow and the fast corner, or of one corner
# alone where CORNER names it. The SRAM views are typical only, and their
# derate is set in the constraints. A partition brings a view per corner.
proc read_timing_views {} {
  set views {slow SS fast FF}
  if {[info exists ::env(CORNER)]} {
    set views [list [dict get {SS slow TT typical FF fast} $::env(CORNER)] $::env(CORNER)]
  } else {
    define_corners slow fast
  }
  foreach {view corner} $views {
    set partitions [lsearch -all -inline $::env(PARTITION_LIBS) *_$view.lib]
    foreach library [concat $::env(LIB_$corner) $::env(MACRO_LIBS) $partitions] {
      if {[llength $views] == 2} {
        read_liberty $library
      } else {
        read_liberty -corner $view $library
      }
    }
  }
  bar_cells
}

# Layout bars the cells that synthesis bars.
proc bar_cells {} {
  set_dont_use {DFFHQx4* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
}

# Setup repair in two passes. The merged flow constraints time scan_en at
# the core period into the banks' scan_en pins, which the top cannot meet;
# the first pass then takes the clock as out of reach and ends early, and
# the second, from its sizes, closes the ends within reach.
proc repair_setup {} {
  repair_timing -setup -setup_margin [setup_margin]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin [setup_margin]
}

# Setup slack that repair keeps in hand, where a level sets one
proc setup_margin {} {
  expr {[info exists ::setup_margin] ? $::setup_margin : 0}
}

# Hold repair alone may use the kit's hold buffers (HB*), which the hold of
# the SRAM inputs needs; setup repair would take them as slow buffers.
proc repair_hold {margin} {
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin $margin -setup_margin [setup_margin]
  set_dont_use {HB*}
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Loads the database of an earlier stage with its timing views. Behind the
# clock tree the clocks are propagated, and the constraints see the flag
# that makes their port budgets count from the mean register arrival.
proc load_stage {stage} {
  global build_dir
  set built [expr {$stage ni {floorplan place}}]
  if {$built} {
    set ::clock_tree_built 1
  }
  read_timing_views
  read_db $build_dir/$stage.odb
  read_constraints
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  global build_dir
  write_db  $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Steps of the router in use that OpenROAD lacks stand in its own folder
# of hooks, one file a stage or step.
proc run_hook {stage} {
  if {![info exists ::env(PNR_HOOKS)]} return
  set hook $::env(PNR_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# ----------------------------------------------------------------------------
# Units and queries
# ----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[block] getDbUnitsPerMicron]}]
}

# Rounds a length in um to the nearest whole number of steps.
proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# Instances whose master name matches a pattern, sorted by instance name in
# natural order, so that way 2 comes before way 10.
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Area in um2 of standard cells and of blocks (macros and partitions).
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Places a block with its bounding box's lower left corner at x y (um).
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc site_size {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL" && $site ne ""} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $name"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports whose names match the patterns, in the order of the patterns and
# then by bit index.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name] && $name ni $names} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Every signal port must have a pin from the floorplan's own lists.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 9] ([llength $missing] in all)"
  }
}

# Spreads pins evenly over a span of one die edge, on the tracks of the
# layers given, which take turns pin by pin. Edge is west, east, south or
# north; from and to are the span along the edge in um.
proc place_edge_pins {names edge from to layers {depth 0.3}} {
  set count [llength $names]
  if {$count == 0} return
  set die [[block] getDieArea]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [track_position $layer $edge $along]
    switch $edge {
      west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along] }
      east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along] }
      south { set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]] }
      north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]] }
    }
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$edge in {west east}} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Nearest track of a layer to a position along an edge: y tracks for pins
# on west and east edges, x tracks for south and north.
proc track_position {layer edge along} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch  [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch  [lindex [$grid getGridPatternX 0] 2]
  }
  set units [dbu $along]
  set track [expr {$origin + round(double($units - $origin) / $pitch) * $pitch}]
  return [microns $track]
}

# Pins spread over several spans of one edge (such as channel mouths), each
# span taking a share of the names in proportion to its length.
proc place_channel_pins {names edge spans margin layers} {
  set total 0.0
  foreach span $spans {
    lassign $span low high
    set total [expr {$total + ($high - $low - 2 * $margin)}]
  }
  set first 0
  set covered 0.0
  foreach span $spans {
    lassign $span low high
    set covered [expr {$covered + ($high - $low - 2 * $margin)}]
    set last [expr {int(round([llength $names] * $covered / $total)) - 1}]
    place_edge_pins [lrange $names $first $last] $edge \
      [expr {$low + $margin}] [expr {$high - $margin}] $layers
    set first [expr {$last + 1}]
  }
}

# ----------------------------------------------------------------------------
# Placement guidance
# ----------------------------------------------------------------------------

# An inclusive region over a box, holding the instances whose names match
# the patterns and that no earlier band holds. Only registers and macros
# keep their RTL names through flat synthesis, and the logic between them
# follows by its wires.
proc spine_band {name x_low y_low x_high y_high patterns} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne ""} continue
    if {[matches_any [$inst getName] $patterns]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Spine band %-12s %6.1f to %6.1f um, %5d instances" $name $y_low $y_high $members]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The tap inserter leaves rows shorter than 14 um beside macros without a
# tap. Every such row that holds sites gets one at its west end, which
# covers its whole length within the 30 um rule.
proc tap_short_rows {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set taps {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set added 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps [$box yMin]]} {
      foreach span [dict get $taps [$box yMin]] {
        lassign $span low high
        if {$low >= [$box xMin] && $high <= [$box xMax]} {
          set covered 1
          break
        }
      }
    }
    if {$covered} continue
    set inst [odb::dbInst_create [block] $master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    incr added
  }
  puts "Taps added in short rows: $added"
}
