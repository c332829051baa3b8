# ============================================================================
# place.tcl
# Placement stage: global placement, scan chains, repair, legal placement
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow_dir/$level/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook repair

# The gates that a kept port drives stay as synthesis left them. Restructured
# by repair, the test-mode bypass of the core reset once computed the same
# function with the raw reset still wired past its synchronizer, which the
# sign-off crossing check rightly takes for an unsynchronized path.
foreach port $kept_port_loads {
  foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven {*}$place_options

# Bands of units guide the global placement only. They are dissolved here,
# because repair and tree buffers join no band and would be pushed out of
# every band when the cells are made legal. The members of a held band
# (port registers that must stand beside their pins) are first pulled into
# its box, and are held there from the first legal placement on, because
# global placement lets some stray and later placement moves others.
set held {}
foreach region [[block] getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    if {[$region getName] in $held_bands} {
      foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        lappend held $inst
      }
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch [scan_chain_count $scan_chain_parameter] $scan_max_length $scan_domains $scan_stripes

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own. The port buffering skips
# inputs under case analysis, so those are buffered one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name $case_ports {
  insert_buffer -net [[[[block] findBTerm $name] getNet] getName] -buffer_cell $port_buffer -buffer_name ${name}_buffer
}

estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "Held [llength $held] port band registers"

estimate_parasitics -placement
repair_setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
run_hook place

save_stage place
