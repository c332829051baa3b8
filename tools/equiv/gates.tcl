# ============================================================================
# gates.tcl
# Generic gates of RTL for an equivalence candidate
# ============================================================================

# The checker takes no word-level cells in a candidate. The RTL is written
# at the first bit-level stage instead, before any gate is optimized or
# mapped to the library.

set_thread_count $::env(THREADS)

foreach library $::env(LIB_SS) {
  read_liberty $library
}

# The SRAM models hold their whole array in flops.
set_memory_limit 65536

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $::env(GATES_TOP)]
foreach module $::env(GATES_BOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(GATES_FILES)

synthesize -dump blast=$::env(GATES_OUT) -stop_after blast
