# ============================================================================
# final.tcl
# Router hook at the final stage: routed timing repair
# ============================================================================

# Setup, hold and slew on extracted parasitics, with incremental routing
# after each round. The margin covers the difference between this
# extraction and the sign-off one. A level that sets routed_slew_margin
# also keeps that share of each slew limit in hand, on the nets of ports
# under case analysis too, which repair_design otherwise leaves whole.
# A level that sets routed_setup_margin aims setup that far above zero.
set design_args {}
if {[info exists ::routed_slew_margin]} {
  set design_args [list -design_args [list -slew_margin $::routed_slew_margin -case_ports]]
}
set setup_args {}
if {[info exists ::routed_setup_margin]} {
  set setup_args [list -setup_margin $::routed_setup_margin]
}
repair_routed_timing -hold_margin $::hold_margin_routed {*}$setup_args \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] {*}$design_args
