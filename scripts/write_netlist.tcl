# ============================================================================
# write_netlist.tcl
# Logical netlist of a saved layout stage
# ============================================================================

read_db $::env(NETLIST_DB)

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------

# Taps, fill, decaps and antenna diodes have no function in the timing
# views, so a logic comparison of the netlist could not read them.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] in $physical_types || [string match DECAP* $name]} {
      lappend physical_masters $name
    }
  }
}
puts "Left out of the netlist: [lsort $physical_masters]"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical_masters $::env(NETLIST_OUT)
