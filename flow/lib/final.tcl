# ============================================================================
# final.tcl
# Final stage: fill, level ECOs, netlist and views
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow_dir/$level/setup.tcl

load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Routed repair, fill and ECOs
# ----------------------------------------------------------------------------

# Hold repair at global routing leaves misses of 10 to 20 ps once the
# wires are extracted, so timing is repaired once more on the routed
# design before the fillers go in.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
run_hook final

filler_placement $fill_cells
global_connect
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

drt::check_drc -output_file $report_dir/final_drc.rpt
write_verilog $build_dir/final.v

# Extraction drops the router's patches, so the stage is saved first.
save_stage final
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
report_stage final
