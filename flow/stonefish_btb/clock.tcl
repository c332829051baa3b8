# ============================================================================
# clock.tcl
# Clock tree settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set tree_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set root_buffer        BUFx16f_ASAP7_75t_R
set tree_max_skew      30

# ----------------------------------------------------------------------------
# Early bank clocks
# ----------------------------------------------------------------------------

# The bank clock pins get a tree of their own that clocks them ahead of the
# top's registers by the bank's own insertion delay at SS, written with the
# bank's timing views, so that the registers on both sides of a bank port
# are clocked together.
foreach file $::env(PARTITION_CLOCKS) {
  source $file
}
set early_sinks        [list [list btb_bank clk $partition_insertion(btb_bank)]]
set early_root_buffer  BUFx16f_ASAP7_75t_R
set early_max_skew     10
set early_delay_buffer BUFx4_ASAP7_75t_R
set early_tolerance    10
set early_delay_limit  12
