# ============================================================================
# final.tcl
# Final stage: fill, level ECOs, netlist and views
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow_dir/$level/setup.tcl

load_stage route

# ----------------------------------------------------------------------------
# Fill and ECOs
# ----------------------------------------------------------------------------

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
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage final

write_verilog $build_dir/final.v
save_stage final
