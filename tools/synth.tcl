# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set reports   $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, because the first library sets the time unit.
foreach library [concat $::env(LIB_SS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $library
}

read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEFS) $::env(SYNTH_MACRO_LEFS)]

# DFFHQx4 has no scan twin and the asynchronous flops have none at all, so
# neither may appear before the scan swap. The scan flops themselves come in
# by that swap only.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the sign-off
# register check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# Units keep their name on every cell where the floorplan places them by
# name; logic is still optimized across their borders.
if {$::env(SYNTH_UNIT_SIZE) > 0} {
  set_keep_hierarchy -all -across -min_size $::env(SYNTH_UNIT_SIZE)
}

set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# The constraints may source the sign-off helper, which lies outside.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results                      > $reports/synth_results.rpt
report_estimate -path_count 4       > $reports/synth_estimate.rpt
report_cell_usage -flat             > $reports/synth_cells.rpt
report_checks -path_count 20        > $reports/synth_paths.rpt

write_netlist -flat -paths $out
