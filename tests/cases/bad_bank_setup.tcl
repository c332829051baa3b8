# ============================================================================
# bad_bank_setup.tcl
# Bank settings that miss the floorplan and scan targets
# ============================================================================

set utilization     0.70
set l2_orients      {R0 R0 MY R0}
set l1_orient       MY
set signal_layers   M2-M7
set clock_layers    M4-M6
set pin_layers      {M4 M6}
set scan_max_length 400
