=====================================
Functional ECO 1: micro-BTB disable
=====================================

The first change after release 1.0 adds the ring register CONTROL (address
0x05) and the micro-BTB disable of the specification, section 20. It is made
as a functional ECO on the released top's final database (commit 1fd96b2
rebuilt, DEF SHA-256 8aeb797d...), and the bank is not changed. The RTL
change is ``eco/micro_disable.patch``, which ``make eco`` applies to a copy
of the sources. All figures below come from the ECO stage of commit 906a917
at 8 threads, which ``make eco`` repeats exactly.

1 Method
========

The stage synthesizes the patched RTL with the released settings, writes the
connectivity of the released final database and of the new netlist, and
finds the patch with ``scripts/eco_cones.py``. Both netlists are simulated
on the same random values at their registers, ports and bank pins (10,240
patterns, drawn at fixed densities and at a random density for each leaf,
so that compares and decodes also come out true), with cell functions from
Liberty. A register whose data input has another value in the new netlist is
changed, one that the database lacks is new, and each such register's cone
is copied from the new netlist down to the first nets that the database
already computes. ``flow/lib/eco.tcl`` then locks every released cell,
removes the fillers, adds the patch, removes the gates that fed only the old
cones, gives each new flop the leaf net of the nearest register on its clock,
puts the two new ring flops into the ring node's scan chain, routes the nets
whose pins changed incrementally, and runs the final stage's repair, fill and
connection steps. The equivalence checks prove the result; the simulation
only proposes it.

2 Patch
=======

The table below gives what the stage changed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Register inputs changed
     - 33: ``u_micro_btb.valid[15:0]``, ``u_micro_btb.pending_enable[15:0]``,
       ``u_ring_node.read_word[0]``
   * - Registers added
     - 4: ``u_ring_node.micro_disable``, ``u_ring_node.control_write`` (scan
       flops), ``u_micro_disable_sync.stage1`` and ``stage2`` (plain flops)
   * - Patch cells
     - 90
   * - Gates removed (old cones)
     - 39
   * - Buffers of the routed repair
     - 14 for slew on 12 nets, 66 for hold
   * - Nets routed again by the stage
     - 307
   * - Scan chain 0
     - 127 flops (125 in 1.0), the new flops ahead of
       ``u_ring_node.command_write``

The sign-off frozen check (run eco1_timing, and again in eco1_frozen) on the
released final DEF gave the figures below against the ECO's own goals.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 170
     - at most 250
   * - ``cells_removed``
     - 39
     - listed under ``except`` with the reason
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 1,603
     - at most 2,638 (5% of the released top's 52,779 nets)

Fill and decap cells are not counted by the check. The router moved the
wires of some 1,300 nets next to the 307 that the stage opened.

3 Timing
========

The ECO'd top was timed by sign-off in every mode at SS and FF (run
eco1_timing, ``--only frozen,crossings,structure,slack,clocks,electrical``,
all passed). The released top's figures are those of its closure run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Released top
   * - func
     - SS
     - +24.1
     - +26.4
     - setup +24.2 (worst of all modes)
   * - func
     - FF
     - +249.4
     - +10.9
     - hold +10.9 (worst of all modes)
   * - mbist
     - SS
     - +24.1
     - +26.4
     -
   * - mbist
     - FF
     - +249.4
     - +10.9
     -
   * - scan_shift
     - SS
     - +251.8
     - +26.4
     -
   * - scan_shift
     - FF
     - +559.6
     - +10.9
     -

The worst setup and hold of the ECO'd top are within 0.1 ps of the released
top's, inside the 5 ps that the ECO allows. The released top's figures by
mode and corner were not rerun beside them. Flat timing of the ECO'd top
with the eight banks (``make eco-checks``) gave setup +14.8 ps and hold
+23.9 ps at SS and hold +9.7 ps at FF in func, and SRAM write +186.8 ps and
read +147.5 ps at SS, as for the released top (estimates, since the SRAM
models are typical only). The hand-off views of the ECO'd top repeat the
slack of its mode constraints within 1 ps in every mode at SS and FF
(``make eco-views-check``, 6 of 6).

4 Equivalence
=============

Sign-off's equiv check proved the ECO'd final netlist equal to the patched
netlist (6 of 6 items, 65 s). The project's equivalence runs
(``make equiv-stonefish_btb_eco1``) proved the patched netlist and the
ECO'd layout netlist equal to the patched RTL (layout 17 s, scan_en and
test_mode held at 0).

The scan shift simulation through every chain of the ECO'd top with the
released bank netlists (``make eco-scan-shift``) passed: 132 chains, chain
0 of 127 flops, 203,940 bits compared without a mismatch. The memory test
record on the ECO'd netlists (``make eco-mbist-record``) passed, clean and
with the planted fault named.

5 What failed on the way
========================

- The router's own netlist update, given the patched netlist, made the whole
  database follow it: it turned the 10,358 scan flops back into plain flops,
  removed 981 repair and hold buffers and moved 5,444 cells. It was not used.
- Structural matching of the new netlist against the released one found
  6,407 changed register inputs, and still 5,246 with the inputs of
  symmetric gates sorted, because synthesis of the changed RTL restructured
  logic far from the change (for example the fetch-address path). Matching
  by simulated values found the 33 real changes.
- The first simulation drew every leaf at one of ten fixed densities and
  missed ``read_word[0]``, whose change needs address 0x05 at byte 1 of a
  frame. Ten blocks at a random density for each leaf found it.
- The removal of dead gates stopped on a net reached twice; the queue now
  holds net names.
- The first hand-off view check read the slow views at FF and failed its FF
  rows; with each corner's views all six rows pass.

6 Bench
=======

On the patched RTL with the released bench, sign-off's lock, design, bench,
coverage and mutants checks passed (run eco1_bench): mutants 30 of 30 and 18
of 20 control at the default draw, with the released top's two survivors
(95 and 110, argued equivalent in the runs record, section 2.15). No mutant
of that draw lies in the changed logic, so that run says nothing of the
ECO's own tests.

The ECO's bench tests (bench commit 24ea0db, in the patch) check CONTROL
reads and writes, the workload with the bit set and two far branches with
every prediction compared with the reference model, set and clear in
mid-traffic at the edges of the specification, section 20.4, with writes in
flight, and a ring reset and a core reset alone with the bit set. On the
patched RTL they pass with the design check (run eco1_bench2): 255
predictions per 1,000 cycles with the bit set, and 1000 with it clear.

7 Mutants and release run
=========================

With those tests, mutants caught 30 of 30 and 18 of 20 control at the
default draw, with the same two survivors, and coverage passed (run
eco1_mut2). At seed 2 they caught 23 of 30 and 18 of 20 and at seed 3 25 of
30 and 16 of 20, both below the 85% bar, with every survivor in release 1.0
logic. With the top bench of commit e584fc8 (runs record, section 2.20),
rebased into the patch, the ECO configuration caught 30 and 18 at the
default draw, 30 and 20 at seed 2, 30 and 19 at seed 3 and 30 and 18 at
seed 5, the released top's figures and survivors (runs eco1r_mut_default,
_2, _3 and _5 on commit 6162960); no drawn mutant lies in the changed logic.
Coverage of the patched RTL is 99.1% of lines and 98.7% of branches. The
workload run also holds the phases with the bit set and cleared again
(15,042 cycles rather than 5,852), so the power activity of the ECO'd top's
sign-off covers them too.

The release run of commit 6162960 (runs record, section 2.22) ran the whole
sign-off of the ECO'd top against the release bars, with the locked limits
compared. Thirty checks passed, and gatesim failed: the bench's random run
with seed 2 failed from a random and from an all-ones power-up state, on
both netlists and on the patched RTL alike. The cause was a race in the
bench's restart check, which the released bench shares: a fetch stall that
the random test began in the cycle before a mispredicted resolve let the
check's 40 cycles run out while fetch could not take the entry (runs
record, section 2.23). With the check counting from the end of the stall,
the release run of commit f42a94f (runs record, section 2.24) passed the
ECO'd top with the figures in the table below, beside the bank and the
released top, and commit f42a94f is release 1.1.

==========================  =====================================
Check                       ECO'd top, release run of f42a94f
==========================  =====================================
Verdict                     SIGNOFF PASS, 31 checks, lock compared
Setup, hold                 +24.1 ps (SS), +10.9 ps (FF)
Frozen, goals               passed; 170 added, 0 moved, 1,603 nets
IR drop, VDD and VSS        1.83%, 1.57%
Power at TT, workload       329.8 mW, banks included
DRC, LVS                    passed (default draw), passed
Mutants, coverage           30 and 18; 99.1%, 98.7%
Crossings                   12 of 12
gatesim                     24 of 24, each from four power-up states
==========================  =====================================

The own checks of the ECO'd top passed in both release runs, with the same
figures: flat timing (setup
+14.8 ps at SS to data pins and +236.3 ps to scan inputs, hold at FF +17.9
ps to data pins and +9.7 ps to scan inputs), SRAM write +186.8 ps and read
+147.5 ps, the port budgets (tightest ``update_l1_tag`` 644.1 of 650 ps),
port registers, layout, equivalence, scan shift through 132 chains and the
MBIST record. Its DRC draws at seeds 2, 3 and 5 passed (runs record,
section 2.21).
