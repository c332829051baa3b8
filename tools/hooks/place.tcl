# ============================================================================
# place.tcl
# Router hook after placement: routability check
# ============================================================================

# The router's own check routes a copy without timing and changes nothing.
check_routability -allow_congestion -report_file $report_dir/place_congestion.rpt
