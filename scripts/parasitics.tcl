# ============================================================================
# parasitics.tcl
# Netlist and SPEF of one level from its DEF
# ============================================================================

# LEVEL, DEF, NETLIST_OUT, SPEF_OUT and PARASITICS (extract or estimate)
# come from the environment, with the kit's views as the flow gives them.
set parasitics $::env(PARASITICS)
if {$parasitics ni {extract estimate}} {
  error "PARASITICS must be extract or estimate, not $parasitics"
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(LIB_SS) $::env(MACRO_LIBS) $::env(PARTITION_LIBS)] {
  read_liberty $library
}
read_def $::env(DEF)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no timing arcs and are left out.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $::env(NETLIST_OUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A placed level has no wires, so its nets are estimated from placement with
# the kit's layer resistance and capacitance. The header of such a SPEF
# names this script and the estimate.
if {$parasitics eq "extract"} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_OUT)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
# ----------------------------------------------------------------------------
# Origin
# ----------------------------------------------------------------------------

set origin [dict get {extract "extracted from the routed" estimate "estimated from the placed"} $parasitics]
foreach file [list $::env(NETLIST_OUT) $::env(SPEF_OUT)] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "// written by scripts/parasitics.tcl, $origin $::env(DEF)"
  puts -nonewline $channel $text
  close $channel
}
puts "Wrote $::env(NETLIST_OUT) and $::env(SPEF_OUT) ($parasitics)"
