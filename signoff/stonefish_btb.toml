# ============================================================================
# stonefish_btb.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/stonefish_btb.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/stonefish_btb/synth.v"
def   = "build/stonefish_btb/final.def"
gds   = "build/stonefish_btb/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stonefish_btb/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/stonefish_btb/mbist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/stonefish_btb/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The functional ports are locked for func and mbist. Scan ports take a fifth
# of their clock's period, and in shift the functional ports keep their
# functional delays, the least of which is 340 ps.
[[timing.port]]
name       = ["scan_*", "test_mode"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "btb_bank"
lef   = "build/btb_bank/btb_bank.lef"
gds   = "build/btb_bank/final.gds"
lib   = { slow = "build/btb_bank/btb_bank_slow.lib", typical = "build/btb_bank/btb_bank_typical.lib", fast = "build/btb_bank/btb_bank_fast.lib" }
model = ["rtl/common/btb_pkg.sv", "rtl/common/sram_256x128.sv", "rtl/common/sram_64x256.sv", "rtl/bank/*.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset port, synchronized by its own two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func", "mbist"]
reason = "ring reset port, synchronized by its own two-stage reset synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode selects the raw resets past their synchronizers, and the tester holds them steady while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request*"]
reason = "request level of the four-phase handshake from the ring, synchronized in mbist_ctrl"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_command*"]
reason = "command held by the ring while its request is high, taken only after the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.core_ack*"]
reason = "acknowledge level of the four-phase handshake from the core, synchronized in ring_node"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.status_*"]
reason = "status held by the core while its acknowledge is high, taken only after the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps on M9 at a 50 um pitch on each rail, each fed at points along the
# strap under its 16 um pad. Written by signoff/bump_sources.tcl from the
# top's DEF, and written again whenever the outline or the M9 straps move.
[power]
sources.VDD = [
  ["M9",    8.200,   18.600],
  ["M9",    8.200,   21.800],
  ["M9",    8.200,   25.000],
  ["M9",    8.200,   28.200],
  ["M9",    8.200,   31.400],
  ["M9",    8.200,   68.600],
  ["M9",    8.200,   71.800],
  ["M9",    8.200,   75.000],
  ["M9",    8.200,   78.200],
  ["M9",    8.200,   81.400],
  ["M9",    8.200,  118.600],
  ["M9",    8.200,  121.800],
  ["M9",    8.200,  125.000],
  ["M9",    8.200,  128.200],
  ["M9",    8.200,  131.400],
  ["M9",    8.200,  168.600],
  ["M9",    8.200,  171.800],
  ["M9",    8.200,  175.000],
  ["M9",    8.200,  178.200],
  ["M9",    8.200,  181.400],
  ["M9",    8.200,  218.600],
  ["M9",    8.200,  221.800],
  ["M9",    8.200,  225.000],
  ["M9",    8.200,  228.200],
  ["M9",    8.200,  231.400],
  ["M9",    8.200,  268.600],
  ["M9",    8.200,  271.800],
  ["M9",    8.200,  275.000],
  ["M9",    8.200,  278.200],
  ["M9",    8.200,  281.400],
  ["M9",    8.200,  318.600],
  ["M9",    8.200,  321.800],
  ["M9",    8.200,  325.000],
  ["M9",    8.200,  328.200],
  ["M9",    8.200,  331.400],
  ["M9",    8.200,  368.600],
  ["M9",    8.200,  371.800],
  ["M9",    8.200,  375.000],
  ["M9",    8.200,  378.200],
  ["M9",    8.200,  381.400],
  ["M9",   58.200,   18.600],
  ["M9",   58.200,   21.800],
  ["M9",   58.200,   25.000],
  ["M9",   58.200,   28.200],
  ["M9",   58.200,   31.400],
  ["M9",   58.200,   68.600],
  ["M9",   58.200,   71.800],
  ["M9",   58.200,   75.000],
  ["M9",   58.200,   78.200],
  ["M9",   58.200,   81.400],
  ["M9",   58.200,  118.600],
  ["M9",   58.200,  121.800],
  ["M9",   58.200,  125.000],
  ["M9",   58.200,  128.200],
  ["M9",   58.200,  131.400],
  ["M9",   58.200,  168.600],
  ["M9",   58.200,  171.800],
  ["M9",   58.200,  175.000],
  ["M9",   58.200,  178.200],
  ["M9",   58.200,  181.400],
  ["M9",   58.200,  218.600],
  ["M9",   58.200,  221.800],
  ["M9",   58.200,  225.000],
  ["M9",   58.200,  228.200],
  ["M9",   58.200,  231.400],
  ["M9",   58.200,  268.600],
  ["M9",   58.200,  271.800],
  ["M9",   58.200,  275.000],
  ["M9",   58.200,  278.200],
  ["M9",   58.200,  281.400],
  ["M9",   58.200,  318.600],
  ["M9",   58.200,  321.800],
  ["M9",   58.200,  325.000],
  ["M9",   58.200,  328.200],
  ["M9",   58.200,  331.400],
  ["M9",   58.200,  368.600],
  ["M9",   58.200,  371.800],
  ["M9",   58.200,  375.000],
  ["M9",   58.200,  378.200],
  ["M9",   58.200,  381.400],
  ["M9",  108.200,   18.600],
  ["M9",  108.200,   21.800],
  ["M9",  108.200,   25.000],
  ["M9",  108.200,   28.200],
  ["M9",  108.200,   31.400],
  ["M9",  108.200,   68.600],
  ["M9",  108.200,   71.800],
  ["M9",  108.200,   75.000],
  ["M9",  108.200,   78.200],
  ["M9",  108.200,   81.400],
  ["M9",  108.200,  118.600],
  ["M9",  108.200,  121.800],
  ["M9",  108.200,  125.000],
  ["M9",  108.200,  128.200],
  ["M9",  108.200,  131.400],
  ["M9",  108.200,  168.600],
  ["M9",  108.200,  171.800],
  ["M9",  108.200,  175.000],
  ["M9",  108.200,  178.200],
  ["M9",  108.200,  181.400],
  ["M9",  108.200,  218.600],
  ["M9",  108.200,  221.800],
  ["M9",  108.200,  225.000],
  ["M9",  108.200,  228.200],
  ["M9",  108.200,  231.400],
  ["M9",  108.200,  268.600],
  ["M9",  108.200,  271.800],
  ["M9",  108.200,  275.000],
  ["M9",  108.200,  278.200],
  ["M9",  108.200,  281.400],
  ["M9",  108.200,  318.600],
  ["M9",  108.200,  321.800],
  ["M9",  108.200,  325.000],
  ["M9",  108.200,  328.200],
  ["M9",  108.200,  331.400],
  ["M9",  108.200,  368.600],
  ["M9",  108.200,  371.800],
  ["M9",  108.200,  375.000],
  ["M9",  108.200,  378.200],
  ["M9",  108.200,  381.400],
  ["M9",  158.200,   18.600],
  ["M9",  158.200,   21.800],
  ["M9",  158.200,   25.000],
  ["M9",  158.200,   28.200],
  ["M9",  158.200,   31.400],
  ["M9",  158.200,   68.600],
  ["M9",  158.200,   71.800],
  ["M9",  158.200,   75.000],
  ["M9",  158.200,   78.200],
  ["M9",  158.200,   81.400],
  ["M9",  158.200,  118.600],
  ["M9",  158.200,  121.800],
  ["M9",  158.200,  125.000],
  ["M9",  158.200,  128.200],
  ["M9",  158.200,  131.400],
  ["M9",  158.200,  168.600],
  ["M9",  158.200,  171.800],
  ["M9",  158.200,  175.000],
  ["M9",  158.200,  178.200],
  ["M9",  158.200,  181.400],
  ["M9",  158.200,  218.600],
  ["M9",  158.200,  221.800],
  ["M9",  158.200,  225.000],
  ["M9",  158.200,  228.200],
  ["M9",  158.200,  231.400],
  ["M9",  158.200,  268.600],
  ["M9",  158.200,  271.800],
  ["M9",  158.200,  275.000],
  ["M9",  158.200,  278.200],
  ["M9",  158.200,  281.400],
  ["M9",  158.200,  318.600],
  ["M9",  158.200,  321.800],
  ["M9",  158.200,  325.000],
  ["M9",  158.200,  328.200],
  ["M9",  158.200,  331.400],
  ["M9",  158.200,  368.600],
  ["M9",  158.200,  371.800],
  ["M9",  158.200,  375.000],
  ["M9",  158.200,  378.200],
  ["M9",  158.200,  381.400],
  ["M9",  208.200,   18.600],
  ["M9",  208.200,   21.800],
  ["M9",  208.200,   25.000],
  ["M9",  208.200,   28.200],
  ["M9",  208.200,   31.400],
  ["M9",  208.200,   68.600],
  ["M9",  208.200,   71.800],
  ["M9",  208.200,   75.000],
  ["M9",  208.200,   78.200],
  ["M9",  208.200,   81.400],
  ["M9",  208.200,  118.600],
  ["M9",  208.200,  121.800],
  ["M9",  208.200,  125.000],
  ["M9",  208.200,  128.200],
  ["M9",  208.200,  131.400],
  ["M9",  208.200,  168.600],
  ["M9",  208.200,  171.800],
  ["M9",  208.200,  175.000],
  ["M9",  208.200,  178.200],
  ["M9",  208.200,  181.400],
  ["M9",  208.200,  218.600],
  ["M9",  208.200,  221.800],
  ["M9",  208.200,  225.000],
  ["M9",  208.200,  228.200],
  ["M9",  208.200,  231.400],
  ["M9",  208.200,  268.600],
  ["M9",  208.200,  271.800],
  ["M9",  208.200,  275.000],
  ["M9",  208.200,  278.200],
  ["M9",  208.200,  281.400],
  ["M9",  208.200,  318.600],
  ["M9",  208.200,  321.800],
  ["M9",  208.200,  325.000],
  ["M9",  208.200,  328.200],
  ["M9",  208.200,  331.400],
  ["M9",  208.200,  368.600],
  ["M9",  208.200,  371.800],
  ["M9",  208.200,  375.000],
  ["M9",  208.200,  378.200],
  ["M9",  208.200,  381.400],
  ["M9",  258.200,   18.600],
  ["M9",  258.200,   21.800],
  ["M9",  258.200,   25.000],
  ["M9",  258.200,   28.200],
  ["M9",  258.200,   31.400],
  ["M9",  258.200,   68.600],
  ["M9",  258.200,   71.800],
  ["M9",  258.200,   75.000],
  ["M9",  258.200,   78.200],
  ["M9",  258.200,   81.400],
  ["M9",  258.200,  118.600],
  ["M9",  258.200,  121.800],
  ["M9",  258.200,  125.000],
  ["M9",  258.200,  128.200],
  ["M9",  258.200,  131.400],
  ["M9",  258.200,  168.600],
  ["M9",  258.200,  171.800],
  ["M9",  258.200,  175.000],
  ["M9",  258.200,  178.200],
  ["M9",  258.200,  181.400],
  ["M9",  258.200,  218.600],
  ["M9",  258.200,  221.800],
  ["M9",  258.200,  225.000],
  ["M9",  258.200,  228.200],
  ["M9",  258.200,  231.400],
  ["M9",  258.200,  268.600],
  ["M9",  258.200,  271.800],
  ["M9",  258.200,  275.000],
  ["M9",  258.200,  278.200],
  ["M9",  258.200,  281.400],
  ["M9",  258.200,  318.600],
  ["M9",  258.200,  321.800],
  ["M9",  258.200,  325.000],
  ["M9",  258.200,  328.200],
  ["M9",  258.200,  331.400],
  ["M9",  258.200,  368.600],
  ["M9",  258.200,  371.800],
  ["M9",  258.200,  375.000],
  ["M9",  258.200,  378.200],
  ["M9",  258.200,  381.400],
  ["M9",  308.200,   18.600],
  ["M9",  308.200,   21.800],
  ["M9",  308.200,   25.000],
  ["M9",  308.200,   28.200],
  ["M9",  308.200,   31.400],
  ["M9",  308.200,   68.600],
  ["M9",  308.200,   71.800],
  ["M9",  308.200,   75.000],
  ["M9",  308.200,   78.200],
  ["M9",  308.200,   81.400],
  ["M9",  308.200,  118.600],
  ["M9",  308.200,  121.800],
  ["M9",  308.200,  125.000],
  ["M9",  308.200,  128.200],
  ["M9",  308.200,  131.400],
  ["M9",  308.200,  168.600],
  ["M9",  308.200,  171.800],
  ["M9",  308.200,  175.000],
  ["M9",  308.200,  178.200],
  ["M9",  308.200,  181.400],
  ["M9",  308.200,  218.600],
  ["M9",  308.200,  221.800],
  ["M9",  308.200,  225.000],
  ["M9",  308.200,  228.200],
  ["M9",  308.200,  231.400],
  ["M9",  308.200,  268.600],
  ["M9",  308.200,  271.800],
  ["M9",  308.200,  275.000],
  ["M9",  308.200,  278.200],
  ["M9",  308.200,  281.400],
  ["M9",  308.200,  318.600],
  ["M9",  308.200,  321.800],
  ["M9",  308.200,  325.000],
  ["M9",  308.200,  328.200],
  ["M9",  308.200,  331.400],
  ["M9",  308.200,  368.600],
  ["M9",  308.200,  371.800],
  ["M9",  308.200,  375.000],
  ["M9",  308.200,  378.200],
  ["M9",  308.200,  381.400],
]
sources.VSS = [
  ["M9",   30.000,   43.600],
  ["M9",   30.000,   46.800],
  ["M9",   30.000,   50.000],
  ["M9",   30.000,   53.200],
  ["M9",   30.000,   56.400],
  ["M9",   30.000,   93.600],
  ["M9",   30.000,   96.800],
  ["M9",   30.000,  100.000],
  ["M9",   30.000,  103.200],
  ["M9",   30.000,  106.400],
  ["M9",   30.000,  143.600],
  ["M9",   30.000,  146.800],
  ["M9",   30.000,  150.000],
  ["M9",   30.000,  153.200],
  ["M9",   30.000,  156.400],
  ["M9",   30.000,  193.600],
  ["M9",   30.000,  196.800],
  ["M9",   30.000,  200.000],
  ["M9",   30.000,  203.200],
  ["M9",   30.000,  206.400],
  ["M9",   30.000,  243.600],
  ["M9",   30.000,  246.800],
  ["M9",   30.000,  250.000],
  ["M9",   30.000,  253.200],
  ["M9",   30.000,  256.400],
  ["M9",   30.000,  293.600],
  ["M9",   30.000,  296.800],
  ["M9",   30.000,  300.000],
  ["M9",   30.000,  303.200],
  ["M9",   30.000,  306.400],
  ["M9",   30.000,  343.600],
  ["M9",   30.000,  346.800],
  ["M9",   30.000,  350.000],
  ["M9",   30.000,  353.200],
  ["M9",   30.000,  356.400],
  ["M9",   30.000,  393.600],
  ["M9",   30.000,  396.800],
  ["M9",   30.000,  400.000],
  ["M9",   30.000,  403.200],
  ["M9",   30.000,  406.400],
  ["M9",   80.000,   43.600],
  ["M9",   80.000,   46.800],
  ["M9",   80.000,   50.000],
  ["M9",   80.000,   53.200],
  ["M9",   80.000,   56.400],
  ["M9",   80.000,   93.600],
  ["M9",   80.000,   96.800],
  ["M9",   80.000,  100.000],
  ["M9",   80.000,  103.200],
  ["M9",   80.000,  106.400],
  ["M9",   80.000,  143.600],
  ["M9",   80.000,  146.800],
  ["M9",   80.000,  150.000],
  ["M9",   80.000,  153.200],
  ["M9",   80.000,  156.400],
  ["M9",   80.000,  193.600],
  ["M9",   80.000,  196.800],
  ["M9",   80.000,  200.000],
  ["M9",   80.000,  203.200],
  ["M9",   80.000,  206.400],
  ["M9",   80.000,  243.600],
  ["M9",   80.000,  246.800],
  ["M9",   80.000,  250.000],
  ["M9",   80.000,  253.200],
  ["M9",   80.000,  256.400],
  ["M9",   80.000,  293.600],
  ["M9",   80.000,  296.800],
  ["M9",   80.000,  300.000],
  ["M9",   80.000,  303.200],
  ["M9",   80.000,  306.400],
  ["M9",   80.000,  343.600],
  ["M9",   80.000,  346.800],
  ["M9",   80.000,  350.000],
  ["M9",   80.000,  353.200],
  ["M9",   80.000,  356.400],
  ["M9",   80.000,  393.600],
  ["M9",   80.000,  396.800],
  ["M9",   80.000,  400.000],
  ["M9",   80.000,  403.200],
  ["M9",   80.000,  406.400],
  ["M9",  130.000,   43.600],
  ["M9",  130.000,   46.800],
  ["M9",  130.000,   50.000],
  ["M9",  130.000,   53.200],
  ["M9",  130.000,   56.400],
  ["M9",  130.000,   93.600],
  ["M9",  130.000,   96.800],
  ["M9",  130.000,  100.000],
  ["M9",  130.000,  103.200],
  ["M9",  130.000,  106.400],
  ["M9",  130.000,  143.600],
  ["M9",  130.000,  146.800],
  ["M9",  130.000,  150.000],
  ["M9",  130.000,  153.200],
  ["M9",  130.000,  156.400],
  ["M9",  130.000,  193.600],
  ["M9",  130.000,  196.800],
  ["M9",  130.000,  200.000],
  ["M9",  130.000,  203.200],
  ["M9",  130.000,  206.400],
  ["M9",  130.000,  243.600],
  ["M9",  130.000,  246.800],
  ["M9",  130.000,  250.000],
  ["M9",  130.000,  253.200],
  ["M9",  130.000,  256.400],
  ["M9",  130.000,  293.600],
  ["M9",  130.000,  296.800],
  ["M9",  130.000,  300.000],
  ["M9",  130.000,  303.200],
  ["M9",  130.000,  306.400],
  ["M9",  130.000,  343.600],
  ["M9",  130.000,  346.800],
  ["M9",  130.000,  350.000],
  ["M9",  130.000,  353.200],
  ["M9",  130.000,  356.400],
  ["M9",  130.000,  393.600],
  ["M9",  130.000,  396.800],
  ["M9",  130.000,  400.000],
  ["M9",  130.000,  403.200],
  ["M9",  130.000,  406.400],
  ["M9",  180.000,   43.600],
  ["M9",  180.000,   46.800],
  ["M9",  180.000,   50.000],
  ["M9",  180.000,   53.200],
  ["M9",  180.000,   56.400],
  ["M9",  180.000,   93.600],
  ["M9",  180.000,   96.800],
  ["M9",  180.000,  100.000],
  ["M9",  180.000,  103.200],
  ["M9",  180.000,  106.400],
  ["M9",  180.000,  143.600],
  ["M9",  180.000,  146.800],
  ["M9",  180.000,  150.000],
  ["M9",  180.000,  153.200],
  ["M9",  180.000,  156.400],
  ["M9",  180.000,  193.600],
  ["M9",  180.000,  196.800],
  ["M9",  180.000,  200.000],
  ["M9",  180.000,  203.200],
  ["M9",  180.000,  206.400],
  ["M9",  180.000,  243.600],
  ["M9",  180.000,  246.800],
  ["M9",  180.000,  250.000],
  ["M9",  180.000,  253.200],
  ["M9",  180.000,  256.400],
  ["M9",  180.000,  293.600],
  ["M9",  180.000,  296.800],
  ["M9",  180.000,  300.000],
  ["M9",  180.000,  303.200],
  ["M9",  180.000,  306.400],
  ["M9",  180.000,  343.600],
  ["M9",  180.000,  346.800],
  ["M9",  180.000,  350.000],
  ["M9",  180.000,  353.200],
  ["M9",  180.000,  356.400],
  ["M9",  180.000,  393.600],
  ["M9",  180.000,  396.800],
  ["M9",  180.000,  400.000],
  ["M9",  180.000,  403.200],
  ["M9",  180.000,  406.400],
  ["M9",  230.000,   43.600],
  ["M9",  230.000,   46.800],
  ["M9",  230.000,   50.000],
  ["M9",  230.000,   53.200],
  ["M9",  230.000,   56.400],
  ["M9",  230.000,   93.600],
  ["M9",  230.000,   96.800],
  ["M9",  230.000,  100.000],
  ["M9",  230.000,  103.200],
  ["M9",  230.000,  106.400],
  ["M9",  230.000,  143.600],
  ["M9",  230.000,  146.800],
  ["M9",  230.000,  150.000],
  ["M9",  230.000,  153.200],
  ["M9",  230.000,  156.400],
  ["M9",  230.000,  193.600],
  ["M9",  230.000,  196.800],
  ["M9",  230.000,  200.000],
  ["M9",  230.000,  203.200],
  ["M9",  230.000,  206.400],
  ["M9",  230.000,  243.600],
  ["M9",  230.000,  246.800],
  ["M9",  230.000,  250.000],
  ["M9",  230.000,  253.200],
  ["M9",  230.000,  256.400],
  ["M9",  230.000,  293.600],
  ["M9",  230.000,  296.800],
  ["M9",  230.000,  300.000],
  ["M9",  230.000,  303.200],
  ["M9",  230.000,  306.400],
  ["M9",  230.000,  343.600],
  ["M9",  230.000,  346.800],
  ["M9",  230.000,  350.000],
  ["M9",  230.000,  353.200],
  ["M9",  230.000,  356.400],
  ["M9",  230.000,  393.600],
  ["M9",  230.000,  396.800],
  ["M9",  230.000,  400.000],
  ["M9",  230.000,  403.200],
  ["M9",  230.000,  406.400],
  ["M9",  280.000,   43.600],
  ["M9",  280.000,   46.800],
  ["M9",  280.000,   50.000],
  ["M9",  280.000,   53.200],
  ["M9",  280.000,   56.400],
  ["M9",  280.000,   93.600],
  ["M9",  280.000,   96.800],
  ["M9",  280.000,  100.000],
  ["M9",  280.000,  103.200],
  ["M9",  280.000,  106.400],
  ["M9",  280.000,  143.600],
  ["M9",  280.000,  146.800],
  ["M9",  280.000,  150.000],
  ["M9",  280.000,  153.200],
  ["M9",  280.000,  156.400],
  ["M9",  280.000,  193.600],
  ["M9",  280.000,  196.800],
  ["M9",  280.000,  200.000],
  ["M9",  280.000,  203.200],
  ["M9",  280.000,  206.400],
  ["M9",  280.000,  243.600],
  ["M9",  280.000,  246.800],
  ["M9",  280.000,  250.000],
  ["M9",  280.000,  253.200],
  ["M9",  280.000,  256.400],
  ["M9",  280.000,  293.600],
  ["M9",  280.000,  296.800],
  ["M9",  280.000,  300.000],
  ["M9",  280.000,  303.200],
  ["M9",  280.000,  306.400],
  ["M9",  280.000,  343.600],
  ["M9",  280.000,  346.800],
  ["M9",  280.000,  350.000],
  ["M9",  280.000,  353.200],
  ["M9",  280.000,  356.400],
  ["M9",  280.000,  393.600],
  ["M9",  280.000,  396.800],
  ["M9",  280.000,  400.000],
  ["M9",  280.000,  403.200],
  ["M9",  280.000,  406.400],
  ["M9",  330.000,   43.600],
  ["M9",  330.000,   46.800],
  ["M9",  330.000,   50.000],
  ["M9",  330.000,   53.200],
  ["M9",  330.000,   56.400],
  ["M9",  330.000,   93.600],
  ["M9",  330.000,   96.800],
  ["M9",  330.000,  100.000],
  ["M9",  330.000,  103.200],
  ["M9",  330.000,  106.400],
  ["M9",  330.000,  143.600],
  ["M9",  330.000,  146.800],
  ["M9",  330.000,  150.000],
  ["M9",  330.000,  153.200],
  ["M9",  330.000,  156.400],
  ["M9",  330.000,  193.600],
  ["M9",  330.000,  196.800],
  ["M9",  330.000,  200.000],
  ["M9",  330.000,  203.200],
  ["M9",  330.000,  206.400],
  ["M9",  330.000,  243.600],
  ["M9",  330.000,  246.800],
  ["M9",  330.000,  250.000],
  ["M9",  330.000,  253.200],
  ["M9",  330.000,  256.400],
  ["M9",  330.000,  293.600],
  ["M9",  330.000,  296.800],
  ["M9",  330.000,  300.000],
  ["M9",  330.000,  303.200],
  ["M9",  330.000,  306.400],
  ["M9",  330.000,  343.600],
  ["M9",  330.000,  346.800],
  ["M9",  330.000,  350.000],
  ["M9",  330.000,  353.200],
  ["M9",  330.000,  356.400],
  ["M9",  330.000,  393.600],
  ["M9",  330.000,  396.800],
  ["M9",  330.000,  400.000],
  ["M9",  330.000,  403.200],
  ["M9",  330.000,  406.400],
]
