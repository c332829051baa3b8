# ============================================================================
# gate_checks.tcl
# Enable checks of the bank's clock gates in one mode
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

set ::clock_tree_built 1
read_timing_views
read_db $build_dir/final.odb
read_sdc $::env(MODE_SDC)
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst setup at SS and hold at FF of each kind of gate
# ----------------------------------------------------------------------------

proc worst_check {pins kind corner} {
  set worst ""
  set where ""
  foreach pin $pins {
    set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

puts [format "mode %s, gating checks at the enable pins, ps" $::env(MODE)]
foreach {label pattern} {SRAM ICGx8DC* register ICGx2*} {
  set pins {}
  foreach inst [instances_of_master $pattern] {
    lappend pins [get_pins "[$inst getName]/ENA"]
  }
  lassign [worst_check $pins max slow] setup setup_pin
  lassign [worst_check $pins min fast] hold hold_pin
  foreach name {setup hold} {
    if {[set $name] eq ""} {
      set $name "none"
      set ${name}_pin "no timed path"
    } else {
      set $name [format %.1f [set $name]]
    }
  }
  puts [format "%-9s gates %2d  setup SS %7s at %s  hold FF %7s at %s" $label [llength $pins] \
    $setup $setup_pin $hold $hold_pin]
}
