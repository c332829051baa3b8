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
model = ["sim/sram_access.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/sram_access.sv", "sim/fakeram7_64x256.sv"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.micro_disable*"]
reason = "micro-BTB disable level from CONTROL, synchronized by u_micro_disable_sync"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# resolve_data bits 96 to 100 are the FTQ index, and 106 to 111 the L1 and
# L2 hit and way and dp_changed fields of the returned metadata.
[[allow]]
what   = "unread_input"
names  = ["resolve_data[96]", "resolve_data[97]", "resolve_data[98]", "resolve_data[99]", "resolve_data[100]", "resolve_data[106]", "resolve_data[107]", "resolve_data[108]", "resolve_data[109]", "resolve_data[110]", "resolve_data[111]"]
reason = "the update path finds the way by its own read-merge-write, so the returned FTQ index and L1 and L2 hit, way and override bits are not needed; the interface keeps them for the core"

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

# Release 1.2: the banks' clock gating brings the instance, banks counted,
# to at most 255 mW on the workload run (329.8 mW in release 1.1)
[[goal]]
figure = "power_mw"
max    = 255


# Bumps on M9 at a 50 um pitch on each rail, each fed at points along the
# strap under its 16 um pad. Written by signoff/bump_sources.tcl from the
# top's DEF, and written again whenever the outline or the M9 straps move.
[power]
sources.VDD = [
  ["M9",    8.600,   18.600],
  ["M9",    8.600,   21.800],
  ["M9",    8.600,   25.000],
  ["M9",    8.600,   28.200],
  ["M9",    8.600,   31.400],
  ["M9",    8.600,   68.600],
  ["M9",    8.600,   71.800],
  ["M9",    8.600,   75.000],
  ["M9",    8.600,   78.200],
  ["M9",    8.600,   81.400],
  ["M9",    8.600,  118.600],
  ["M9",    8.600,  121.800],
  ["M9",    8.600,  125.000],
  ["M9",    8.600,  128.200],
  ["M9",    8.600,  131.400],
  ["M9",    8.600,  168.600],
  ["M9",    8.600,  171.800],
  ["M9",    8.600,  175.000],
  ["M9",    8.600,  178.200],
  ["M9",    8.600,  181.400],
  ["M9",    8.600,  218.600],
  ["M9",    8.600,  221.800],
  ["M9",    8.600,  225.000],
  ["M9",    8.600,  228.200],
  ["M9",    8.600,  231.400],
  ["M9",    8.600,  268.600],
  ["M9",    8.600,  271.800],
  ["M9",    8.600,  275.000],
  ["M9",    8.600,  278.200],
  ["M9",    8.600,  281.400],
  ["M9",    8.600,  318.600],
  ["M9",    8.600,  321.800],
  ["M9",    8.600,  325.000],
  ["M9",    8.600,  328.200],
  ["M9",    8.600,  331.400],
  ["M9",    8.600,  368.600],
  ["M9",    8.600,  371.800],
  ["M9",    8.600,  375.000],
  ["M9",    8.600,  378.200],
  ["M9",    8.600,  381.400],
  ["M9",   58.600,   18.600],
  ["M9",   58.600,   21.800],
  ["M9",   58.600,   25.000],
  ["M9",   58.600,   28.200],
  ["M9",   58.600,   31.400],
  ["M9",   58.600,   68.600],
  ["M9",   58.600,   71.800],
  ["M9",   58.600,   75.000],
  ["M9",   58.600,   78.200],
  ["M9",   58.600,   81.400],
  ["M9",   58.600,  118.600],
  ["M9",   58.600,  121.800],
  ["M9",   58.600,  125.000],
  ["M9",   58.600,  128.200],
  ["M9",   58.600,  131.400],
  ["M9",   58.600,  168.600],
  ["M9",   58.600,  171.800],
  ["M9",   58.600,  175.000],
  ["M9",   58.600,  178.200],
  ["M9",   58.600,  181.400],
  ["M9",   58.600,  218.600],
  ["M9",   58.600,  221.800],
  ["M9",   58.600,  225.000],
  ["M9",   58.600,  228.200],
  ["M9",   58.600,  231.400],
  ["M9",   58.600,  268.600],
  ["M9",   58.600,  271.800],
  ["M9",   58.600,  275.000],
  ["M9",   58.600,  278.200],
  ["M9",   58.600,  281.400],
  ["M9",   58.600,  318.600],
  ["M9",   58.600,  321.800],
  ["M9",   58.600,  325.000],
  ["M9",   58.600,  328.200],
  ["M9",   58.600,  331.400],
  ["M9",   58.600,  368.600],
  ["M9",   58.600,  371.800],
  ["M9",   58.600,  375.000],
  ["M9",   58.600,  378.200],
  ["M9",   58.600,  381.400],
  ["M9",  108.600,   18.600],
  ["M9",  108.600,   21.800],
  ["M9",  108.600,   25.000],
  ["M9",  108.600,   28.200],
  ["M9",  108.600,   31.400],
  ["M9",  108.600,   68.600],
  ["M9",  108.600,   71.800],
  ["M9",  108.600,   75.000],
  ["M9",  108.600,   78.200],
  ["M9",  108.600,   81.400],
  ["M9",  108.600,  118.600],
  ["M9",  108.600,  121.800],
  ["M9",  108.600,  125.000],
  ["M9",  108.600,  128.200],
  ["M9",  108.600,  131.400],
  ["M9",  108.600,  168.600],
  ["M9",  108.600,  171.800],
  ["M9",  108.600,  175.000],
  ["M9",  108.600,  178.200],
  ["M9",  108.600,  181.400],
  ["M9",  108.600,  218.600],
  ["M9",  108.600,  221.800],
  ["M9",  108.600,  225.000],
  ["M9",  108.600,  228.200],
  ["M9",  108.600,  231.400],
  ["M9",  108.600,  268.600],
  ["M9",  108.600,  271.800],
  ["M9",  108.600,  275.000],
  ["M9",  108.600,  278.200],
  ["M9",  108.600,  281.400],
  ["M9",  108.600,  318.600],
  ["M9",  108.600,  321.800],
  ["M9",  108.600,  325.000],
  ["M9",  108.600,  328.200],
  ["M9",  108.600,  331.400],
  ["M9",  108.600,  368.600],
  ["M9",  108.600,  371.800],
  ["M9",  108.600,  375.000],
  ["M9",  108.600,  378.200],
  ["M9",  108.600,  381.400],
  ["M9",  158.600,   18.600],
  ["M9",  158.600,   21.800],
  ["M9",  158.600,   25.000],
  ["M9",  158.600,   28.200],
  ["M9",  158.600,   31.400],
  ["M9",  158.600,   68.600],
  ["M9",  158.600,   71.800],
  ["M9",  158.600,   75.000],
  ["M9",  158.600,   78.200],
  ["M9",  158.600,   81.400],
  ["M9",  158.600,  118.600],
  ["M9",  158.600,  121.800],
  ["M9",  158.600,  125.000],
  ["M9",  158.600,  128.200],
  ["M9",  158.600,  131.400],
  ["M9",  158.600,  168.600],
  ["M9",  158.600,  171.800],
  ["M9",  158.600,  175.000],
  ["M9",  158.600,  178.200],
  ["M9",  158.600,  181.400],
  ["M9",  158.600,  218.600],
  ["M9",  158.600,  221.800],
  ["M9",  158.600,  225.000],
  ["M9",  158.600,  228.200],
  ["M9",  158.600,  231.400],
  ["M9",  158.600,  268.600],
  ["M9",  158.600,  271.800],
  ["M9",  158.600,  275.000],
  ["M9",  158.600,  278.200],
  ["M9",  158.600,  281.400],
  ["M9",  158.600,  318.600],
  ["M9",  158.600,  321.800],
  ["M9",  158.600,  325.000],
  ["M9",  158.600,  328.200],
  ["M9",  158.600,  331.400],
  ["M9",  158.600,  368.600],
  ["M9",  158.600,  371.800],
  ["M9",  158.600,  375.000],
  ["M9",  158.600,  378.200],
  ["M9",  158.600,  381.400],
  ["M9",  208.600,   18.600],
  ["M9",  208.600,   21.800],
  ["M9",  208.600,   25.000],
  ["M9",  208.600,   28.200],
  ["M9",  208.600,   31.400],
  ["M9",  208.600,   68.600],
  ["M9",  208.600,   71.800],
  ["M9",  208.600,   75.000],
  ["M9",  208.600,   78.200],
  ["M9",  208.600,   81.400],
  ["M9",  208.600,  118.600],
  ["M9",  208.600,  121.800],
  ["M9",  208.600,  125.000],
  ["M9",  208.600,  128.200],
  ["M9",  208.600,  131.400],
  ["M9",  208.600,  168.600],
  ["M9",  208.600,  171.800],
  ["M9",  208.600,  175.000],
  ["M9",  208.600,  178.200],
  ["M9",  208.600,  181.400],
  ["M9",  208.600,  218.600],
  ["M9",  208.600,  221.800],
  ["M9",  208.600,  225.000],
  ["M9",  208.600,  228.200],
  ["M9",  208.600,  231.400],
  ["M9",  208.600,  268.600],
  ["M9",  208.600,  271.800],
  ["M9",  208.600,  275.000],
  ["M9",  208.600,  278.200],
  ["M9",  208.600,  281.400],
  ["M9",  208.600,  318.600],
  ["M9",  208.600,  321.800],
  ["M9",  208.600,  325.000],
  ["M9",  208.600,  328.200],
  ["M9",  208.600,  331.400],
  ["M9",  208.600,  368.600],
  ["M9",  208.600,  371.800],
  ["M9",  208.600,  375.000],
  ["M9",  208.600,  378.200],
  ["M9",  208.600,  381.400],
  ["M9",  258.600,   18.600],
  ["M9",  258.600,   21.800],
  ["M9",  258.600,   25.000],
  ["M9",  258.600,   28.200],
  ["M9",  258.600,   31.400],
  ["M9",  258.600,   68.600],
  ["M9",  258.600,   71.800],
  ["M9",  258.600,   75.000],
  ["M9",  258.600,   78.200],
  ["M9",  258.600,   81.400],
  ["M9",  258.600,  118.600],
  ["M9",  258.600,  121.800],
  ["M9",  258.600,  125.000],
  ["M9",  258.600,  128.200],
  ["M9",  258.600,  131.400],
  ["M9",  258.600,  168.600],
  ["M9",  258.600,  171.800],
  ["M9",  258.600,  175.000],
  ["M9",  258.600,  178.200],
  ["M9",  258.600,  181.400],
  ["M9",  258.600,  218.600],
  ["M9",  258.600,  221.800],
  ["M9",  258.600,  225.000],
  ["M9",  258.600,  228.200],
  ["M9",  258.600,  231.400],
  ["M9",  258.600,  268.600],
  ["M9",  258.600,  271.800],
  ["M9",  258.600,  275.000],
  ["M9",  258.600,  278.200],
  ["M9",  258.600,  281.400],
  ["M9",  258.600,  318.600],
  ["M9",  258.600,  321.800],
  ["M9",  258.600,  325.000],
  ["M9",  258.600,  328.200],
  ["M9",  258.600,  331.400],
  ["M9",  258.600,  368.600],
  ["M9",  258.600,  371.800],
  ["M9",  258.600,  375.000],
  ["M9",  258.600,  378.200],
  ["M9",  258.600,  381.400],
  ["M9",  308.600,   18.600],
  ["M9",  308.600,   21.800],
  ["M9",  308.600,   25.000],
  ["M9",  308.600,   28.200],
  ["M9",  308.600,   31.400],
  ["M9",  308.600,   68.600],
  ["M9",  308.600,   71.800],
  ["M9",  308.600,   75.000],
  ["M9",  308.600,   78.200],
  ["M9",  308.600,   81.400],
  ["M9",  308.600,  118.600],
  ["M9",  308.600,  121.800],
  ["M9",  308.600,  125.000],
  ["M9",  308.600,  128.200],
  ["M9",  308.600,  131.400],
  ["M9",  308.600,  168.600],
  ["M9",  308.600,  171.800],
  ["M9",  308.600,  175.000],
  ["M9",  308.600,  178.200],
  ["M9",  308.600,  181.400],
  ["M9",  308.600,  218.600],
  ["M9",  308.600,  221.800],
  ["M9",  308.600,  225.000],
  ["M9",  308.600,  228.200],
  ["M9",  308.600,  231.400],
  ["M9",  308.600,  268.600],
  ["M9",  308.600,  271.800],
  ["M9",  308.600,  275.000],
  ["M9",  308.600,  278.200],
  ["M9",  308.600,  281.400],
  ["M9",  308.600,  318.600],
  ["M9",  308.600,  321.800],
  ["M9",  308.600,  325.000],
  ["M9",  308.600,  328.200],
  ["M9",  308.600,  331.400],
  ["M9",  308.600,  368.600],
  ["M9",  308.600,  371.800],
  ["M9",  308.600,  375.000],
  ["M9",  308.600,  378.200],
  ["M9",  308.600,  381.400],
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
