# ============================================================================
# repair.tcl
# Router hook before repair: close reachable endpoints
# ============================================================================

# The merged flow constraints time scan_en at the core period into the
# banks' scan_en pins, which no repair at the top can meet. Without this
# setting the setup repair stalls on them and leaves reachable paths open.
set_opt_config -close_reachable 1
