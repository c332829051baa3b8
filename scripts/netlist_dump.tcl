# ============================================================================
# netlist_dump.tcl
# Connectivity of a database or netlist as plain text
# ============================================================================

# One line a port (P name direction net), a cell (I name master) and a
# cell pin (T cell pin direction net), with "-" for no net. Supply pins
# are left out.

proc dump_block {block path} {
  set out [open $path w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out [list P [$bterm getName] [$bterm getIoType] $net_name]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [list I [$inst getName] [$master getName]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
      puts $out [list T [$inst getName] [$mterm getName] [$mterm getIoType] $net_name]
    }
  }
  close $out
}

if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
  dump_block [ord::get_db_block] $::env(DUMP_OUT)
} elseif {[info exists ::env(DUMP_NETLIST)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(DUMP_NETLIST)
  link_design $::env(DUMP_TOP)
  dump_block [ord::get_db_block] $::env(DUMP_OUT)
}
