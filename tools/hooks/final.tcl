# ============================================================================
# final.tcl
# Router hook at the final stage: routed timing repair
# ============================================================================

# Setup, hold and slew on extracted parasitics, with incremental routing
# after each round. The margin covers the difference between this
# extraction and the sign-off one.
repair_routed_timing -hold_margin $::hold_margin_routed \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
