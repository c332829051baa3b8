# ============================================================================
# floorplan.tcl
# Outline, SRAM row, pins, taps and grid of the bank
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [netlist_area] cell_area macro_area
lassign [site_size $site_name] site_width row_height

set rows   [expr {int(round($die_height / $row_height))}]
set sites  [expr {int(round($die_width / $site_width))}]
set height [expr {$rows * $row_height}]
set width  [expr {$sites * $site_width}]
if {abs($height - $die_height) > 1e-3 || abs($width - $die_width) > 1e-3} {
  error "outline $die_width x $die_height um is not on the row and site grid"
}

lassign [master_size $l2_master] l2_width l2_height
lassign [master_size $l1_master] l1_width l1_height
set sram_row [expr {4 * $l2_width + 2 * $pair_channel + 2 * $back_gap + $l1_width}]
if {$width < $sram_row + $min_logic_width} {
  error "outline width $width um leaves less than $min_logic_width um beside the SRAM row"
}

puts [format "Bank outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2, %.1f%% at synthesis" \
  $width $height $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# The row starts at the outer (west) edge: L2 ways 0 to 3, each pair with
# its pins facing a shared channel, then the L1 SRAM with its pins towards
# the logic. Macros stand on a 2.16 um grid in y, which keeps their M4 pins
# on track and their edges on row boundaries.
set ways [instances_of_master $l2_master]
set l1   [lindex [instances_of_master $l1_master] 0]
if {[llength $ways] != 4 || $l1 eq ""} {
  error "expected four $l2_master and one $l1_master, found [llength $ways] and [llength $l1]"
}

set y_grid [expr {8 * $row_height}]

set x 0.0
foreach way $ways orient $l2_orients gap [list $pair_channel $back_gap $pair_channel $back_gap] {
  set y [snap_near [expr {($height - $l2_height) / 2}] $y_grid]
  place_block $way $x $y $orient
  set x [snap_near [expr {$x + $l2_width + $gap}] $site_width]
}
set y [snap_near [expr {($height - $l1_height) / 2}] $y_grid]
place_block $l1 $x $y $l1_orient
set sram_row_end [expr {$x + $l1_width}]

foreach inst [concat $ways [list $l1]] {
  $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
tap_short_rows $tap_master

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM's gate stands at its clock pin, just outside the halo on the
# pin side, so that the gated net is a short stub and the gate's delay and
# slew are those of the pin load alone. The gates are placed after the taps
# and kept clear of them, one row further from the pin at a time.
proc gated_sram_of {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[$gate getName] drives no SRAM"
}

proc row_at {y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row at y [microns $y]"
}

proc overlaps_placed {x0 y0 x1 y1} {
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set site_dbu [dbu $site_width]
set row_dbu  [dbu $row_height]
foreach gate [instances_of_master $sram_gate_master] {
  set pin    [gated_sram_of $gate]
  set sram   [[$pin getInst] getBBox]
  set box    [$pin getBBox]
  set width  [[$gate getMaster] getWidth]
  set east   [expr {[$box xMin] > ([$sram xMin] + [$sram xMax]) / 2}]
  if {$east} {
    set x [expr {[$sram xMax] + [dbu $macro_halo]}]
    set x [expr {(($x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  } else {
    set x [expr {[$sram xMin] - [dbu $macro_halo] - $width}]
    set x [expr {($x / $site_dbu) * $site_dbu}]
  }
  set y [expr {(([$box yMin] + [$box yMax]) / 2 / $row_dbu) * $row_dbu}]
  set step 0
  while {[overlaps_placed $x $y [expr {$x + $width}] [expr {$y + $row_dbu}]]} {
    incr step
    if {$step > 20} {
      error "no free place for [$gate getName] at its SRAM clock pin"
    }
    set y [expr {$y + ($step % 2 ? 1 : -1) * $step * $row_dbu}]
  }
  $gate setOrient [[row_at $y] getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  puts [format "SRAM clock gate %s at (%.3f, %.3f) um" [$gate getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the pins that the top's M7 straps land on. The rails
# are doubled on M2, so that the strap vias stand on M2 and not beside
# the router's own V1 cuts, which the deck's corner spacing forbids.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over each SRAM land on its horizontal M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $l2_master $l1_master] \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins go in after the grid, so that they keep clear of its M6 straps.
# Every pin is on the spine-side (east) edge. The mirrored copies at the top
# see the same order from south to north.
set pins [ports_in_order $pin_groups]
place_edge_pins $pins east $pin_margin [expr {$height - $pin_margin}] $pin_layers

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
