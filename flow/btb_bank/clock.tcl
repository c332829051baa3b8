# ============================================================================
# clock.tcl
# Clock tree settings of the bank partition
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set tree_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set root_buffer        BUFx12f_ASAP7_75t_R
set tree_max_skew      30

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# The SRAM clock pins get a tree of their own that clocks them about 40 ps
# ahead of the registers, which covers most of the SRAMs' input hold and
# adds to the read path.
set early_sinks        {{fakeram* clk 40}}
set early_root_buffer  BUFx16f_ASAP7_75t_R
set early_max_skew     10
set early_delay_buffer BUFx4_ASAP7_75t_R
set early_tolerance    10
set early_delay_limit  12
