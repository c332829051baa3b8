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

# Shares outside the bank, for the farthest pair, in every mode. The first
# entry that names a port binds it.
[[timing.port]]
name      = "update_drop"
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["lookup_*", "update_*", "bist_*"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "result_l1_*"
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "result_l2_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.500]

[[timing.port]]
name       = ["scan_*", "test_mode"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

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
