# ============================================================================
# clock.tcl
# Clock tree settings of the bank partition
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set tree_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set root_buffer        BUFx12f_ASAP7_75t_R
set tree_max_skew      30

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# Each SRAM is clocked through its own strong gate, whose clock pin is the
# early sink. The gate's tree and delay chain bring the SRAM pin behind the
# gate about 30 ps ahead of the registers, which covers most of the SRAMs'
# input hold and adds to the read path. The advance is measured at the SRAM
# pin, so the gate's own delay is inside it.
set early_sinks        {{ICGx8DC* CLK 30}}
set early_root_buffer  BUFx16f_ASAP7_75t_R
set early_max_skew     10
set early_delay_buffer BUFx4_ASAP7_75t_R
set early_tolerance    10
set early_delay_limit  12

proc mean_pin_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin [gated_sram_pin $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc gated_sram_pin {iterm} {
  set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return $load
    }
  }
  error "[[$iterm getInst] getName] drives no SRAM"
}

proc report_early_pins {report file} {
  set means {}
  set stream [open $file w]
  puts $stream [format "%-36s %-10s %9s %9s %9s %9s %9s" instance clock mean_ps gate_ps pin_ps early_ps target_ps]
  foreach entry $report {
    lassign $entry iterm root advance
    if {![dict exists $means $root]} {
      dict set means $root [mean_register_arrival [tree_nets $root]]
    }
    set mean [dict get $means $root]
    set gate [get_property [sta_pin $iterm] arrival_max_rise]
    set pin [gated_sram_pin $iterm]
    set arrival [get_property [sta_pin $pin] arrival_max_rise]
    puts $stream [format "%-36s %-10s %9.1f %9.1f %9.1f %9.1f %9.1f" [[$pin getInst] getName] $root \
      $mean $gate $arrival [expr {$mean - $arrival}] $advance]
  }
  close $stream
}
