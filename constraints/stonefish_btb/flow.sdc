# ============================================================================
# flow.sdc
# Merged constraints of the top for synthesis and layout
# ============================================================================

set sdc_dir     [file dirname [info script]]
set clk_period  952
set ring_period 4000

source /opt/signoff/sdc.tcl
source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The memory test mode with scan_en and test_mode left free, so that one
# session repairs the BIST paths, the hold of the shift paths and the slew
# of both trees. A net held by case analysis shows the timer no slew, and
# the test_mode tree to the banks and the ring node broke the slew limit at
# sign-off (run t19).

# ----------------------------------------------------------------------------
# Ports and crossings
# ----------------------------------------------------------------------------

source $sdc_dir/ports.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# No sign-off mode switches scan_en at speed: func and mbist hold it at 0 and
# scan_shift at 1, and there is no at-speed capture mode. Its setup into the
# banks (their own scan_en tree takes 300 ps) is left out here, so that
# repair spends nothing on it. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

# Every sign-off mode holds test_mode, at 0 in func and mbist and at 1 in
# scan_shift, so no path from it is timed at speed. Its setup is left out
# here for the same reason as scan_en's, and its hold stays timed.
set_false_path -setup -from [get_ports test_mode]

# In test mode each reset synchronizer passes its raw reset through one AND
# gate, whose output is the kept net raw_leg. func and mbist hold that gate
# at 0, and in scan_shift sign-off times the raw reset through it against
# the crossing constraints' bound of one core period. Here its setup is left
# out, as test_mode's is: timed from the port through the whole reset tree
# in this merged mode, it led repair to remove the rst_n port buffer. Its
# hold stays as the crossing constraints set it.
set_false_path -setup -through [get_nets {u_core_reset_sync.raw_leg u_ring_reset_sync.raw_leg}]
