# ============================================================================
# btb_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/btb_bank.limits.toml"
design  = "designs/btb_bank.json"

[files]
synth = "build/btb_bank/synth.v"
def   = "build/btb_bank/final.def"
gds   = "build/btb_bank/final.gds"

# ----------------------------------------------------------------------------
# Frozen interface
# ----------------------------------------------------------------------------

# Release 1.2 redoes the bank's placement, clock tree and routing for its
# clock gates. The start is the release 1.1 bank, rebuilt from its own
# commit by make release11-bank, so that the outline and every pin stay
# those that the top and the integration notes were built on.
[frozen]
start  = "build/release11/build/btb_bank/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the bank's abstract is frozen at release 1.1; only its inside changes"

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# A quarter below the 38.18 mW of release 1.1 on the same workload run
[[goal]]
figure = "power_mw"
max    = 28.5

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/btb_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/btb_bank/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/btb_bank/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Shares outside the bank, in every mode: the partition budgets of RTL
# freeze, derived from the routed top and equal to those of the bank's
# constraints. The first entry that names a port binds it, so a narrower
# pattern stands before a wider one that also matches its ports.
# Written by scripts/budget_files.py from constraints/btb_bank/budgets.csv

[[timing.port]]
name      = "lookup_valid"
input_ns  = [0.000, 0.570]

[[timing.port]]
name      = "lookup_va*"
input_ns  = [0.000, 0.630]

[[timing.port]]
name      = "lookup_offset*"
input_ns  = [0.000, 0.640]

[[timing.port]]
name      = "update_valid"
input_ns  = [0.000, 0.610]

[[timing.port]]
name      = "update_set*"
input_ns  = [0.000, 0.670]

[[timing.port]]
name      = "update_l1_tag*"
input_ns  = [0.000, 0.650]

[[timing.port]]
name      = "update_l2_tag*"
input_ns  = [0.000, 0.660]

[[timing.port]]
name      = "update_offset*"
input_ns  = [0.000, 0.620]

[[timing.port]]
name      = "update_kind*"
input_ns  = [0.000, 0.620]

[[timing.port]]
name      = "update_taken"
input_ns  = [0.000, 0.620]

[[timing.port]]
name      = "update_region*"
input_ns  = [0.000, 0.650]

[[timing.port]]
name      = "update_target*"
input_ns  = [0.000, 0.670]

[[timing.port]]
name      = "update_drop"
output_ns = [-0.040, 0.570]

[[timing.port]]
name      = "result_l1_hit"
output_ns = [-0.040, 0.520]

[[timing.port]]
name      = "result_l1_way"
output_ns = [-0.040, 0.630]

[[timing.port]]
name      = "result_l1_taken"
output_ns = [-0.040, 0.590]

[[timing.port]]
name      = "result_l1_slots*"
output_ns = [-0.040, 0.550]

[[timing.port]]
name      = "result_l1_slot*"
output_ns = [-0.040, 0.630]

[[timing.port]]
name      = "result_l1_target*"
output_ns = [-0.040, 0.530]

[[timing.port]]
name      = "result_l2_hit"
output_ns = [-0.040, 0.650]

[[timing.port]]
name      = "result_l2_way*"
output_ns = [-0.040, 0.600]

[[timing.port]]
name      = "result_l2_taken"
output_ns = [-0.040, 0.610]

[[timing.port]]
name      = "result_l2_slots*"
output_ns = [-0.040, 0.700]

[[timing.port]]
name      = "result_l2_slot*"
output_ns = [-0.040, 0.660]

[[timing.port]]
name      = "result_l2_target*"
output_ns = [-0.040, 0.640]

[[timing.port]]
name      = "bist_active"
input_ns  = [0.000, 0.600]

[[timing.port]]
name      = "bist_write"
input_ns  = [0.000, 0.610]

[[timing.port]]
name      = "bist_read"
input_ns  = [0.000, 0.610]

[[timing.port]]
name      = "bist_address*"
input_ns  = [0.000, 0.630]

[[timing.port]]
name      = "bist_data"
input_ns  = [0.000, 0.660]

[[timing.port]]
name      = "bist_expect"
input_ns  = [0.000, 0.620]

[[timing.port]]
name      = "bist_clear"
input_ns  = [0.000, 0.600]

[[timing.port]]
name      = "bist_fail*"
output_ns = [-0.040, 0.580]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.000, 0.490]

[[timing.port]]
name      = "scan_en"
input_pct = [0.0, 64.1]

[[timing.port]]
name      = "test_mode"
input_pct = [0.0, 64.1]

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 64.1]

[[timing.port]]
name      = "scan_out*"
output_pct = [0.0, 45.2]

# End of the generated budgets

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 30.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/sram_access.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/sram_access.sv", "sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank's reset arrives synchronized from the top, which also applies its test-mode bypass; the port keeps the bank's scan interface whole"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
