# ============================================================================
# picture.tcl
# Small PNG of a stage's layout from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# Cells show only with the wires and upper layers off. Where a row is under
# a pixel high, as at the top, the placement density is drawn instead. A
# routed stage shows its signal and clock wires over the cells, without the
# supply straps.
set options {}
set routed [expr {$::env(STAGE) in {route final}}]
set hidden {Layers/M8 Layers/V8 Layers/M9 Layers/V9 Nets/Power Nets/Ground}
if {!$routed} {
  lappend hidden Layers/M7 Layers/V7 Nets/Signal Nets/Clock
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
if {!$routed && $die_width / 900 > 0.27} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}

set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE)
