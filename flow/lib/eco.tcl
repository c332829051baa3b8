# ============================================================================
# eco.tcl
# Functional ECO stage on a routed and filled database
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $flow_dir/$level/setup.tcl

set ::clock_tree_built 1
read_timing_views
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Registers that the patch adds to the scan chains
set eco_scan_patterns [split $::env(ECO_SCAN) " "]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every cell of the start is held where it stands for the whole stage, so
# that only the patch and the repair's new cells are placed. Fillers go,
# and the fill step puts them back around the new cells.
remove_fillers
set start_status {}
foreach inst [[block] getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "ECO start: [dict size $start_status] cells held"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set new_cells {}
set clock_requests {}
set touched_nets {}

proc eco_net {where name} {
  global touched_nets
  set net [[block] findNet $name]
  if {$where eq "new" && ($net eq "NULL" || $net eq "")} {
    set net [odb::dbNet_create [block] $name]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $name in the database"
  }
  dict set touched_nets [$net getName] $net
  return $net
}

# A cell of the patch. A register that joins the scan chains is made as the
# scan flop of the same drive and flavor.
proc eco_cell {name master_name connections} {
  global new_cells clock_requests eco_scan_patterns
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]
      && [matches_any $name $eco_scan_patterns]} {
    set master_name "SDFH${drive}_ASAP7_75t_$vt"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin where net_name} $connections {
    if {$where eq "clock"} {
      lappend clock_requests [list $inst $pin $net_name]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $where $net_name]
  }
  lappend new_cells $inst
}

set reconnected {}
proc eco_reconnect {register pin where net_name} {
  global reconnected touched_nets
  set inst [[block] findInst $register]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no register $register"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  dict set touched_nets [$old_net getName] $old_net
  $iterm disconnect
  $iterm connect [eco_net $where $net_name]
  lappend reconnected [$old_net getName]
}

source $::env(ECO_PATCH)
puts "ECO patch: [llength $new_cells] cells added, [llength $reconnected] register inputs moved"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# The old cones of the moved inputs are removed as far as nothing else
# reads them.
proc net_is_read {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set removed_cells {}
set queue $reconnected
while {[llength $queue]} {
  set net [[block] findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || $net eq ""} continue
  if {[net_is_read $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [string match {*DFF*} [[$driver getMaster] getName]]} continue
  set read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
      set read 1
    }
  }
  if {$read} continue
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || $input_net eq ""} continue
    if {[$input_net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$input_net getName] $input_net
    if {[$iterm isInputSignal]} {
      lappend queue [$input_net getName]
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO dead logic: [llength $removed_cells] cells removed"

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, a few
# rounds over, so that cells fed only by new cells follow their inputs.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { return {} }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set point [pin_point $other]
        if {$point eq ""} continue
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# A new register takes the leaf net of the nearest register on the same
# clock that no clock gate stands before.
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} { return [dict get $clock_roots $start] }
  set root ""
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|CKBUF)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  dict set clock_roots $start $root
  return $root
}

set clock_roots {}
foreach request $clock_requests {
  lassign $request inst pin port
  set here [pin_point [$inst findITerm $pin]]
  set best ""
  set best_distance 0
  foreach other [[block] getInsts] {
    if {$other in $new_cells} continue
    if {![regexp {^(DFF|SDF)} [[$other getMaster] getName]]} continue
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net eq "NULL" || $clock_net eq ""} continue
    set there [pin_point [$other findITerm CLK]]
    set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root $clock_net] ne $port} continue
    set best $clock_net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "ECO: no leaf of $port for [$inst getName]"
  }
  [$inst findITerm $pin] connect $best
  dict set touched_nets [$best getName] $best
  puts [format "ECO clock: %-45s on %s, %.1f um from its register" [$inst getName] [$best getName] [microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new scan flops go into a chain just ahead of the nearest scan flop of
# the same clock among those that ECO_SCAN_CHAIN names, and take its scan
# enable. Each SDFH flop shifts out on QN, so two flops keep the count of
# inversions along the chain even.
set scan_cells {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_cells $inst
  }
}
if {[llength $scan_cells] % 2} {
  error "ECO: an odd number of scan flops would invert the rest of the chain"
}
if {[llength $scan_cells]} {
  set first [lindex $scan_cells 0]
  set root [clock_root [[$first findITerm CLK] getNet]]
  set here [pin_point [$first findITerm CLK]]
  set next ""
  set next_distance 0
  foreach other [[block] getInsts] {
    if {$other in $new_cells} continue
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    if {![string match $::env(ECO_SCAN_CHAIN) [$other getName]]} continue
    if {[clock_root [[$other findITerm CLK] getNet]] ne $root} continue
    set there [pin_point [$other findITerm CLK]]
    set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    if {$next eq "" || $distance < $next_distance} {
      set next $other
      set next_distance $distance
    }
  }
  if {$next eq ""} {
    error "ECO: no scan flop of the same clock for the new scan flops"
  }
  set next_input [$next findITerm SI]
  set chain_net [$next_input getNet]
  set enable_net [[$next findITerm SE] getNet]
  dict set touched_nets [$chain_net getName] $chain_net
  dict set touched_nets [$enable_net getName] $enable_net
  $next_input disconnect
  foreach inst $scan_cells {
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect $enable_net
    set chain_net [[$inst findITerm QN] getNet]
  }
  $next_input connect $chain_net
  puts "ECO scan: [llength $scan_cells] flops ahead of [$next getName]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
set moved 0
foreach inst [[block] getInsts] {
  if {$inst in $new_cells} continue
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    incr moved
  }
}
puts "ECO placement: $moved start cells unlocked"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Only nets whose pins changed lose their wires.
set rerouted 0
dict for {name net} $touched_nets {
  if {[[block] findNet $name] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO route: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 0

# ----------------------------------------------------------------------------
# Repair, fill and connections of the final stage
# ----------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
run_hook final

foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

set out [open $report_dir/eco_cells.txt w]
foreach inst $new_cells {
  puts $out [list added [$inst getName] [[$inst getMaster] getName]]
}
foreach name $removed_cells {
  puts $out [list removed $name]
}
close $out

drt::check_drc -output_file $report_dir/final_drc.rpt
write_verilog $build_dir/final.v
save_stage final
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
report_stage final
