# ============================================================================
# floorplan.tcl
# Bank columns, spine, channels, pins and grid of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [site_size $site_name] site_width row_height
lassign [master_size $bank_master] bank_width bank_height

# Bank rows stand at a pitch on the pin grid; the channel takes the rest.
set row_pitch  $bank_row_pitch
set channel    [expr {$row_pitch - $bank_height}]
set spine_west $bank_width
set spine_east [expr {$bank_width + $spine_width}]
set width      $die_width
set height     $die_height
if {abs(2 * $bank_width + $spine_width - $width) > 1e-3 || abs(3 * $row_pitch + $bank_height - $height) > 1e-3} {
  error "banks of $bank_width x $bank_height um do not fill the $width x $height um outline"
}
if {abs($row_pitch / $bank_y_grid - round($row_pitch / $bank_y_grid)) > 1e-6 || $channel < 0} {
  error "bank row pitch $row_pitch um is off the $bank_y_grid um grid or shorter than a bank"
}

puts [format "Top outline: %.3f x %.3f um, banks %.3f x %.3f um, channels %.3f um" \
  $width $height $bank_width $bank_height $channel]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------

# Pair p is the bank row p from the south: bank 2p in the west column (R0),
# bank 2p+1 in the east column, mirrored (MY), so that both face the spine.
set banks [instances_of_master $bank_master]
if {[llength $banks] != 8} {
  error "expected eight $bank_master instances, found [llength $banks]"
}
set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set y [expr {$pair * $row_pitch}]
  if {$index % 2 == 0} {
    place_block $bank 0 $y R0
  } else {
    place_block $bank $spine_east $y MY
  }
  $bank setHalo [dbu $bank_halo] 0 [dbu $bank_halo] 0
  incr index
}

# ----------------------------------------------------------------------------
# Rows and channels
# ----------------------------------------------------------------------------

# Rows stand in the spine only, so the rails and taps do too. They keep a
# halo from the bank edges in every row, also beside the channels, because
# the banks' edge rails reach a little beyond their outline.
set site [[lindex [[block] getRows] 0] getSite]
set row_west    [expr {ceil(($spine_west + $bank_halo) / $site_width - 1e-6) * $site_width}]
set spine_sites [expr {int(floor(($spine_east - $bank_halo - $row_west) / $site_width + 1e-6))}]
foreach row [[block] getRows] {
  set name   [$row getName]
  set y      [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $site [dbu $row_west] $y $orient HORIZONTAL \
    $spine_sites [dbu $site_width]
}

# The channels between bank rows are plain: no rows reach them, and a
# placement blockage over each keeps every cell out.
set channels {}
for {set pair 0} {$pair < 3} {incr pair} {
  set low  [expr {$pair * $row_pitch + $bank_height}]
  set high [expr {($pair + 1) * $row_pitch}]
  lappend channels [list $low $high]
  create_blockage -region [list 0 $low $spine_west $high]
  create_blockage -region [list $spine_east $low $width $high]
}

# ----------------------------------------------------------------------------
# Spine bands
# ----------------------------------------------------------------------------

# Port bands come first, so that their registers join no unit band.
lassign $port_band_size band_width band_height
foreach {name mouth patterns} $east_port_bands {
  lassign [lindex $channels $mouth] low high
  set middle [expr {($low + $high) / 2}]
  spine_band $name [expr {$spine_east - $bank_halo - $band_width}] [expr {$middle - $band_height / 2}] \
    [expr {$spine_east - $bank_halo}] [expr {$middle + $band_height / 2}] $patterns
}

foreach {name low high patterns} $spine_bands {
  spine_band $name [expr {$spine_west + $band_lane}] [expr {$low * $height}] \
    [expr {$spine_east - $band_lane}] [expr {$high * $height}] $patterns
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $bank_halo \
  -halo_width_y 0
tap_short_rows $tap_master

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the spine (the M5 straps only there); M7
# straps cross the whole die and land on the banks' M6 straps; M8 and M9
# carry the supply from the bumps. The V6 and V8 arrays get a cut pitch that
# keeps the kit's via spacing. The rails are doubled on M2 as in the bank,
# and in the channels they land on the M6 straps directly.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset [expr {$spine_west + $m5_offset}] \
  -number_of_straps [expr {int(($spine_width - $m5_offset) / $m5_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M2 M6}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name banks -voltage_domains CORE -macro -cells [list $bank_master] \
  -halo [list $bank_halo 0 $bank_halo 0]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set spine_from [expr {$spine_west + $pin_margin}]
set spine_to   [expr {$spine_east - $pin_margin}]
place_edge_pins [ports_in_order $north_pins] north $spine_from $spine_to $spine_pin_layers
place_edge_pins [ports_in_order $south_pins] south $spine_from $spine_to $spine_pin_layers

foreach patterns $east_mouths span $channels {
  place_channel_pins [ports_in_order $patterns] east [list $span] $mouth_margin $channel_pin_layers
}

# West pins: the scan ports of the bank rows next to each mouth, the
# top's own chains in thirds from south to north, and the clocks, resets
# and ring in the middle mouth.
set top_chains  [scan_chain_count TOP_SCAN_CHAINS]
set bank_chains [scan_chain_count BANK_SCAN_CHAINS]
set mouths {{} {} {}}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set mouth [expr {(3 * $chain) / $top_chains}]
  lset mouths $mouth [concat [lindex $mouths $mouth] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
foreach bank {0 1 2 3 4 5 6 7} mouth {0 0 0 1 1 2 2 2} {
  for {set bit 0} {$bit < $bank_chains} {incr bit} {
    set chain [expr {$top_chains + $bank * $bank_chains + $bit}]
    lset mouths $mouth [concat [lindex $mouths $mouth] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  }
}
set middle [lindex $mouths 1]
set half [expr {[llength $middle] / 2}]
lset mouths 1 [concat [lrange $middle 0 $half-1] [ports_in_order $west_clock_pins] [lrange $middle $half end]]
foreach names $mouths span $channels {
  place_channel_pins $names west [list $span] $mouth_margin $channel_pin_layers
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
