# ============================================================================
# bank_clock_tree.tcl
# Clock arrivals of the routed bank at one corner
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

load_stage final
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks by the gate ahead of them
# ----------------------------------------------------------------------------

# A sink is traced back through buffers and inverters to the first cell
# that is not one. A register gate there makes it gated, the clock port
# makes it free.
proc gate_ahead {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set arrivals {free {} gated {} sram {}}
set srams {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  if {[string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![get_property $pin is_register_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
      dict lappend arrivals sram $arrival
      lappend srams [list [$inst getName] $arrival [gate_ahead $iterm]]
    } elseif {[gate_ahead $iterm] ne ""} {
      dict lappend arrivals gated $arrival
    } else {
      dict lappend arrivals free $arrival
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set registers [concat [dict get $arrivals free] [dict get $arrivals gated]]
set register_mean [mean $registers]
puts [format "corner %s, arrivals from the clock pin in ps" $::env(CORNER)]
puts [format "%-16s %6s %8s %8s %8s" sinks count mean min max]
foreach kind {free gated sram} {
  set values [dict get $arrivals $kind]
  if {[llength $values] == 0} continue
  puts [format "%-16s %6d %8.1f %8.1f %8.1f" $kind [llength $values] [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "%-16s %6d %8.1f %8.1f %8.1f" registers [llength $registers] $register_mean \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
puts [format "register skew    %.1f ps" [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
foreach sram [lsort -index 0 $srams] {
  lassign $sram name arrival gate
  set gate_name [expr {$gate eq "" ? "none" : [$gate getName]}]
  puts [format "SRAM %-34s %8.1f ps, %5.1f ps ahead of the register mean, gate %s" $name $arrival \
    [expr {$register_mean - $arrival}] $gate_name]
}
