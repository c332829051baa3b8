# ============================================================================
# pin_order.tcl
# Pin order of a level from its final database
# ============================================================================

# Run by the router from the project root with BUILD_DIR and PINS in the
# environment. The database holds the technology and every master, the
# partitions' included, so no LEF is read.

read_db $::env(BUILD_DIR)/final.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Pins by edge, in order along it
# ----------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      set edge [expr {[$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" :
                      [$box yMax] >= [$die yMax] ? "north" : "south"}]
      set along [expr {$edge in {east west} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set stream [open $::env(PINS) w]
puts $stream "# Written by scripts/pin_order.tcl from $::env(BUILD_DIR)/final.odb"
puts $stream [format "%-6s %-28s %-5s %10s %10s" edge pin layer x_um y_um]
foreach row [lsort -real -index 1 [lsort -index 0 $rows]] {
  lassign $row edge along name layer x y
  puts $stream [format "%-6s %-28s %-5s %10.3f %10.3f" $edge $name $layer $x $y]
}
close $stream
puts "pin order: [llength $rows] pins in $::env(PINS)"
