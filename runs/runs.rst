.. ===========================================================================
.. runs.rst
.. Table and records of the layout runs
.. ===========================================================================

=====================
Stonefish-BTB runs
=====================

1 Table of runs
===============

Every run of the flow that decided something is listed in the table below.
In this first table figures are at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 30 ps setup uncertainty, before the clock tree (ideal
clocks), so hold is shown only as a trend. Congestion is the router's estimate after placement. Runs b1
to t9 used the RTL of commit 9d3bb02 or earlier and a flow that was not yet
committed; b8 and t10 are the flow and RTL of commit e0d4a1a.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um x um)
     - Note
   * - b1
     - bank
     - place
     - +93.9
     - 0
     - -7.0
     - peak 119%
     - not routed
     - 132.1 x 109.9
     - first synthesis, 12,818 cells
   * - b1r
     - bank
     - route (trial)
     - +91.6
     - 0
     - +30.2
     - none
     - 0
     - 132.1 x 109.9
     - stage scripts only
   * - t1
     - top
     - place
     - +34.6
     - 0
     - -1.1
     - peak 763%
     - not routed
     - 314.9 x 457.8
     - would not route
   * - t3
     - top
     - place
     - -9.3
     - -9.3
     - -6.6
     - peak 118%
     - not routed
     - 314.9 x 457.8
     - result OR trees freed
   * - t5
     - top
     - place
     - -17.7
     - -17.7
     - -6.6
     - peak 119%
     - not routed
     - 314.9 x 457.8
     - bank view from the placed bank
   * - t6
     - top
     - place
     - -0.9
     - -0.9
     - -6.8
     - peak 118%
     - not routed
     - 314.9 x 457.8
     - bank view from the bank's clock tree
   * - t8
     - top
     - place
     - -53.4
     - -53.4
     - -6.7
     - peak 117%
     - not routed
     - 316.4 x 457.8
     - setup repair stalled
   * - t9
     - top
     - place
     - +18.6
     - 0
     - -3.9
     - peak 118%
     - not routed
     - 316.4 x 457.8
     - two-pass setup repair
   * - b8
     - bank
     - place
     - +84.2
     - 0
     - -6.5
     - not measured
     - not routed
     - 147.7 x 99.1
     - outline from area and the top's ratio
   * - t10
     - top
     - place
     - +74.6
     - 0
     - -4.9
     - not measured
     - not routed
     - 345.5 x 414.7
     - 1.20 tall to 1 wide

1.2 Routed runs
---------------

The routed runs are listed in the table below. Their figures are the flow's
final reports with propagated clocks and extracted parasitics, at SS and FF
together from run b10 on (at SS alone before), in the merged flow
constraints. The sign-off column names the whole ``signoff run`` on that
layout. Runs b11 and t13 are the flow and RTL of commit 44c5c56 (the flow of
commit 6d135ef with the wider top grid). Runs b12 and t17 are the flow of
commit 9acc211, b14 and t19 that of commit 57ad74e, and t20 that of commit
743d9de (b14 unchanged). From t15 on the top is laid out against the bank's budget
view (section 2.13), so its flow figures are against the budgets, not the
bank's measured paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup (ps)
     - Hold (ps)
     - DRC
     - Cells
     - Sign-off
     - Note
   * - b9
     - bank
     - +37.9
     - +14.9
     - 0
     - 41,017
     - 16 passed, 9 failed or in error
     - SRAM clocks hung on tree nets, SS only
   * - b10
     - bank
     - +55.3
     - +8.5
     - 0
     - 42,177
     - 25 passed; gatesim, structure, record failed
     - own SRAM tree, M2 rails, SS and FF, routed repair
   * - b11
     - bank
     - +55.3
     - +8.5
     - 0
     - 42,177
     - SIGNOFF PASS, 27 passed
     - b10 rebuilt at 8 threads, benches mended
   * - t11
     - top
     - +54.3
     - -16.1
     - 0
     - 124,675
     - not run
     - bank clocks hung on the root net
   * - t12
     - top
     - +12.0
     - +12.4
     - 0
     - 125,937
     - 24 passed; gatesim, structure, ir, levels, record failed; mutants open
     - own bank clock tree with a delay chain
   * - t13
     - top
     - +8.1
     - +10.0
     - 0
     - 124,509
     - see section 2.12
     - M8 and M9 straps 2 um at 12.5 um
   * - b12
     - bank
     - +17.7
     - +8.8
     - 0
     - 43,195
     - SIGNOFF PASS, 27 passed
     - port budgets from t13, 30 fF output load
   * - t14
     - top
     - +19.2
     - +10.9
     - 0
     - 126,358
     - not run
     - measured bank views; budgets 24 of 35
   * - t15
     - top
     - +6.4 (budget view)
     - +10.7
     - 0
     - 125,149
     - not run
     - budget view; the clock input was lengthened too
   * - t16
     - top
     - +14.7 (budget view)
     - +11.1
     - 0
     - 125,223
     - not run
     - east port bands; budgets 34 of 35
   * - t17
     - top
     - +0.9 (budget view)
     - +9.3
     - 0
     - 124,637
     - see section 2.13
     - budget view lengthened at no load
   * - b13
     - bank
     - +13.1
     - +7.4
     - 0
     - 46,197
     - SIGNOFF PASS, 27 passed
     - outline for the routed cells, 151.5 x 101.5 um
   * - t18
     - top
     - +35.6 (budget view)
     - +11.1
     - 0
     - 128,755
     - not run
     - lookup budget beyond the bank's flat limit
   * - b14
     - bank
     - +14.5
     - +6.3
     - 0
     - 44,668
     - SIGNOFF PASS, 27 passed
     - lookup address budget 630 ps
   * - t19
     - top
     - +2.0 (budget view)
     - +10.1
     - 0
     - 127,472
     - 28 passed; electrical failed
     - on b14; test_mode tree over the slew limit
   * - t20
     - top
     - +8.0 (budget view)
     - +9.8
     - 0
     - 127,282
     - see section 2.13
     - test_mode left free in the flow constraints
   * - b15
     - bank
     - +21.8
     - +5.4
     - 0
     - 45,734
     - 21 passed; slack (hold -18.0 ps), record failed
     - fixed outline, valid outputs removed, budgeted input edges
   * - t21
     - top
     - -0.1 (budget view)
     - +10.1
     - 0
     - 127,834
     - not run
     - fixed outline; a dp_report register 184.2 um from its pin
   * - b16
     - bank
     - +16.0
     - +6.2
     - 0
     - 45,662
     - not run
     - hold timed with the driving cell
   * - t22
     - top
     - -0.6 (budget view)
     - +8.1
     - 0
     - not kept
     - not run
     - port band registers held; gating check 0.6 ps short
   * - t23
     - top
     - +7.1 (budget view)
     - +8.1
     - 0
     - 125,580
     - crossings failed (reset bypass rebuilt)
     - routed repair aims 5 ps above zero
   * - b17
     - bank
     - +7.2
     - +8.1
     - 0
     - 44,967
     - SIGNOFF PASS, 28 passed; again with --release (section 2.19)
     - budget table: edges +40 ps over t20 and t21, outputs -40 ps
   * - t24
     - top
     - +14.1 (budget view)
     - +6.5
     - 0
     - 126,812
     - SIGNOFF PASS, 29 passed; again with --release (section 2.19)
     - test_mode's gates kept as synthesized

Cells count every instance of the final database, fillers and taps
included.

2 Records
=========

2.1 First synthesis and the bank count
--------------------------------------

The first synthesis gave 12,818 cells and 2,866 registers for the bank and
37,061 cells and 10,183 registers for the top's own logic (run b1 and the
first top run). Eight banks and the top come to about 140,000 synthesized
cells, against about 260,000 placed cells in the estimate. The bank count is
already at the top of its accepted range (4 to 8), so it stays at 8 and no
logic was added to reach a size. The RTL of commit e0d4a1a synthesizes to
13,467 and 37,858 cells. Placement adds taps, buffers and repair cells
(16,669 and 50,559 instances in b8 and t10, of which the top counts the eight
banks as eight).

2.2 Result buses and routability of the top (t1 to t3)
------------------------------------------------------

Run t1 met timing but would not route: the estimate showed 268,000
violations and a peak of 763% between y = 170 and 220 um. The spine band of
the override unit also held the L1 and L2 result OR trees, which pulled the
2,560 result wires of the eight banks to one place. The OR trees were freed
from the bands and 6 um lanes were kept along the bank edges, so that each
pair merges beside its banks and one bus runs along the spine. Run t3 had a
peak of 118% with 3% of the die over 100%, which will route. A try with a
lower density and routability-driven placement (t2) was worse (552,000) and
was reverted.

2.3 Bank timing view from behind the clock tree (t5 to t6)
----------------------------------------------------------

In t5 the worst path ran from bank 7's L1 result to the top's result
register at -17.7 ps. The bank's timing view had been written from the
placed bank, whose clock net had no tree, so the view put 1.5 pF on the clock
pin and added that net's delay to every output arc (``result_l1_hit`` 516 ps
against 248 ps inside the bank). The views are now written from the bank
after its clock tree (clock pin 7.6 fF, insertion 178 to 254 ps). Top WNS
went from -17.7 to -0.9 ps.

2.4 Stalled setup repair at the top (t8 to t9)
----------------------------------------------

The flow constraints time ``scan_en`` at 952 ps into the banks' ``scan_en``
pins, which no repair at the top can meet (-110 to -200 ps). The repair then
took the whole clock as out of reach and stopped early, leaving the FTQ
commit path (``u_ftq.commit_index`` to ``u_ftq.commit_pending``, 21 logic
levels) at -53.4 ps. A repair of the same placement against the functional
constraints reached +37 ps, so the path is not an RTL problem. Setup repair
now closes the endpoints it can reach and runs in two passes.

============  ==========  ==========
Run           WNS (ps)    TNS (ps)
============  ==========  ==========
t8            -53.4       -53.4
t9            +18.6       0
============  ==========  ==========

2.5 Outline at 1.2 tall to 1 wide (t9 to t10)
---------------------------------------------

The bank height had been fixed at the plan's 110 um, so the smaller
synthesized bank (132 um wide) made the top 314.9 x 457.8 um, 1.45 tall to 1
wide, against about 1.2 in the requirements. The bank height now follows from
its area at 62% and the top's ratio: with channel c, spine s, ratio r and
bank area A, (4H + 3c) / (2W + s) = r and W = A / H give 4H^2 + (3c - rs)H -
2rA = 0. The bank became 147.7 x 99.1 um and the top 345.5 x 414.7 um (1.20).
The layout check gained an aspect item, which fails on a copy of the top with
a stretched outline (1.56). Both levels still meet timing at placement.

===========  ===============  ===============  =========  =========
Run          Bank (um)        Top (um)         Bank WNS   Top WNS
===========  ===============  ===============  =========  =========
b7 and t9    133.2 x 109.9    316.4 x 457.8    +59.1      +18.6
b8 and t10   147.7 x 99.1     345.5 x 414.7    +84.2      +74.6
===========  ===============  ===============  =========  =========

2.6 Lost micro-BTB write (bench, RTL)
-------------------------------------

The top bench's override run and its random run with seed 2 failed: a probe
of a trained block found no micro-BTB hit, and another block sat one entry
early. A write that wanted the victim entry v was followed one cycle later by
a write to the block that v still held, which matched v and overwrote the
first write, and the round-robin pointer did not move. The match now skips
the entry that the pending write replaces. All fourteen items of the top
bench pass since commit 8ffe0dc.

2.7 Mutants of the top bench
----------------------------

The first mutant run of the top bench (commit 8ffe0dc) caught 21 of 30
mutants and 9 of 20 control mutants, against bars of 85% and 70%. Most
survivors changed the banks' replacement state on lookup hits, which the
bench reached only with sets below their ways. A replacement run was added
that fills one L1 and L2 set of every bank beyond its ways, touches the state
by lookups and picks victims after the touches. The second run caught 23 and
10. The survivors left are touches of other sets (the mutants are drawn per
set and per bank copy) and a few single result bits, so the item stays open.

======================  ===========  ===========
Run                     All (of 30)  Control (of 20)
======================  ===========  ===========
commit 8ffe0dc          21           9
with the replace run    23           10
======================  ===========  ===========

2.8 SRAM clocks hung on tree nets (b9)
--------------------------------------

The first routed bank took the SRAM clock pins off the clock net before the
tree and hung each, through a buffer of its own, on the tree net that
brought it nearest to 40 ps ahead of the registers. The SRAMs ended 24 to
58 ps early, but the long new wires slowed the upper tree nets and moved the
register mean by 16 ps. The whole sign-off run (7 minutes) failed on three
causes. The early buffer and its net shared a name, which the netlist
reader refuses, so every netlist check stopped. The bank's strap vias,
stacked from the M1 rails straight to M5, stood beside the router's V1 cuts
and broke the deck's corner spacing 30 times. Hold at FF missed by 1.3 ps
(``bist_read`` into ``u_bist.read_q``), because the flow repaired at SS
alone.

2.9 Own clock trees for SRAMs and banks (b10, t11, t12)
-------------------------------------------------------

The early pins now get a tree of their own from the clock root, and a chain
of buffers ahead of the earlier of the two trees sets the advance, one
buffer at a time until the error changes sign. The rails were doubled on M2,
the flow reads SS and FF together, and a routed repair runs before fill.
The table below compares the two ways of feeding the banks at the top.

=====================  ======================  ======================
Figure                 Hung on the root (t11)  Own tree (t12)
=====================  ======================  ======================
Register mean          558 ps                  535 ps
Bank pins ahead        176 to 286 ps           177.4 to 177.8 ps
Final setup, hold      +54.3, -16.1 ps         +12.0, +12.4 ps
=====================  ======================  ======================

In the bank the nearest setting is 22 ps ahead, because one buffer on the
register side moves the mean by about 40 ps. The bank's second whole run
(b10) passed 25 checks, DRC among them. It failed gate simulation, because
the bench judged the result and drop outputs at the first edge, before the
reset had reached their registers, and structure, on the unread
``test_mode``.

2.10 First whole sign-off run of the top (t12)
----------------------------------------------

The run took 57 minutes and passed 24 checks, slack at every mode and
corner among them (+0.7 ps of setup, the port paths into the banks). It
failed gate simulation from an all-ones start (the fill bus judged at core
edge 3), structure (11 unread ``resolve_data`` bits), IR drop and levels,
and left the mutants open. The drop read 2.89% on VDD and 2.77% on VSS at
the banks' centres against the top's 2% share, with 1.6 um M8 and M9 straps
at a 25 um pitch. These straps are now 2 um wide, the kit's widest, at a
12.5 um pitch (run t13).

2.11 Benches for every set (commit 8c73e60)
-------------------------------------------

A sweep run at each level fills, touches and evicts every L1 and L2 set of
every bank in orders that tell each replacement bit apart. The catch rates
moved as in the table below.

==========  ================  ================
Level       All (of 30)       Control (of 20)
==========  ================  ================
top         23 to 30          10 to 18
bank        26 to 30          17 to 18
==========  ================  ================

Two control survivors at the top cannot be reached from the ports: the lost
reset of ``micro_write_valid``, which reloads from a reset register within
the minimum reset, and the march fail capture, which needs a failing SRAM.
The bank's third whole run (b11) on the rebuilt layout then ended in
SIGNOFF PASS.

2.12 Sign-off at both levels (b11, t13)
---------------------------------------

With the wider grid the top's drop fell from 2.89% to 1.60% on VDD and
1.46% on VSS. The whole run of the top (47 minutes) ended in SIGNOFF PASS,
as had the bank's. The figures of both runs are in ``runs/signoff.csv``,
written by the runs themselves (``--record``), and short excerpts of their
reports are in ``runs/excerpts/``. The main figures are in the table below.

=======================  ==================  ==================
Figure                   Bank (b11)          Top (t13)
=======================  ==================  ==================
Setup, worst (SS)        +67.2 ps            +8.7 ps
Hold, worst (FF)         +2.7 ps             +9.9 ps
Clock latency, skew      230 ps, 16 ps       506 ps, 17 ps
Static drop (VDD)        0.73%               1.60%
Power at TT              37.2 mW             323 mW
=======================  ==================  ==================

The project's own checks ran on the same layouts (``make checks``). Flat
timing across both levels, with all eight bank copies as the bank's routed
netlist and parasitics, passes in every mode at SS and FF (worst setup
+13.8 ps in func at SS, on a path out of a bank). The SRAM paths keep 125.6
ps of read and 228.9 ps of write slack over all 40 SRAMs, the port registers
lie within 10 ps of their level's mean, and SLVT is 2.2% of the assembled
cells. The port budget check fails: measured from each copy's mean clock
arrival, the top uses more than the bank's configured share on 14 of 35
port groups, and the budgets are not yet reconciled. The scan shift
simulation compared every bit of all 132 top chains and the 12 bank chains,
and the MBIST record named a forced bit in each of the 40 SRAMs, in 2,986
core cycles.

2.13 Partition budgets (b12 to b14, t14 to t19)
-----------------------------------------------

The bank's port budgets had been set before the top was routed. On t13 the
port budget check found the top using more than the bank's share on 14 of
35 groups (the L1 result up to 598 ps against 450), while flat timing
closed. The bank had been sized for 4 fF on its outputs, where the top's
nets carry up to 29 fF, and the top's layout took whatever slack the bank's
timing view left it. The check now also reports the bank's limit for each
group, the largest share that the bank's own paths leave, and fails a
budget that lies beyond it. Each budget splits the room between the top's
worst share and the bank's limit evenly, in steps of 10 ps.

Run b12 rebuilt the bank with the budgets from t13 and a 30 fF load on
every output (its flow slack fell from +55.3 to +17.7 ps), and its whole
sign-off passed. The top rebuilt around it (t14) closed, but its shares
grew into the bank's new slack, and 11 groups were over (the L1 hit at 600
ps against 520). From t15 on, the top is laid out against a budget copy of
the bank's slow view, in which each port path is lengthened by its slack.
In t15 the clock input was lengthened as well, which t16 mended. On t16 the
L2 target took 640.7 ps of its 640: the view's arcs follow the top's load,
and the slack had been taken at 30 fF, so lightly loaded pins were about
15 ps faster than their budget (bank 7's ``result_l2_target[42]`` kept
14.7 ps through the view). From t17 on the slack is taken with no load.

The own layout check then failed on the bank's utilization (65.2% against
62% within 3 points), because the 30 fF loads had grown the cells. Run b13
sizes the outline for the routed cells, with the 24% that scan, the clock
tree and repair added in b12 (62.2% routed, outline 151.5 x 101.5 um). On
b13 and t18 the lookup address budget of 690 ps lay 5.5 ps beyond the
bank's limit in flat timing, although the bank's own sign-off met it. The
bank is timed with a BUFx4 driving each input, while the routed top
delivers edges of up to 150 ps there, which slows the bank's first cells
by some 30 ps. Run b14 takes the budget the rule gives on those figures,
630 ps, and the check passes with at least 29.9 ps left to the top and
31.3 ps to the bank in every group.

The whole sign-off of t19 failed its electrical check on 9 pins of the
``test_mode`` tree to banks 2 and 3 and the ring node (up to 345 ps against
320 at SS). The flow constraints held ``test_mode`` at 0, and a net under
case analysis shows the timer no slew, so no stage repaired it; a slew
margin in the routed repair alone left 320.3 ps. Run t20 leaves
``test_mode`` free in the flow constraints, with its setup out of timing as
for ``scan_en`` (every sign-off mode holds it), and the electrical check
passes.

======  =======================  ================================  ============
Run     Groups within budget     Tightest group                    Bank limit
======  =======================  ================================  ============
t13     21 of 35                 scan_in 524.0 against 190.4 ps    not checked
t14     24 of 35                 result_l1_hit 600.1 against 520   met
t15     35 of 35                 result_l2_target 626.0 of 640     met
t16     34 of 35                 result_l2_target 640.7 of 640     met
t17     35 of 35                 result_l1_slots 517.8 of 550      met
t18     34 of 35                 lookup_va 562.7 of 690            5.5 ps short
t19     35 of 35                 result_l1_slots 520.1 of 550      met
t20     35 of 35                 result_l1_slots 512.8 of 550      met
======  =======================  ================================  ============

2.14 Sign-off at both levels (b14, t20)
---------------------------------------

The bank's first whole run on b14 passed, but the bank's final stage was
redone when the routed repair hook changed (its layout came out the same),
which wrote a new GDS. The top's first whole run on t20 then failed its
levels check, because no bank run had judged that GDS. The bank's run on
it (27 passed) and the top's after it (29 passed) both ended in SIGNOFF
PASS, in 5 and 29 minutes. Their figures are in ``runs/signoff.csv``,
written by the runs themselves (``--record``), and short excerpts of their
reports are in ``runs/excerpts/``. The main figures are in the table below.

=========================  ==================  ==================
Figure                     Bank (b14)          Top (t20)
=========================  ==================  ==================
Setup, worst (SS)          +41.7 ps            +22.0 ps
Hold, worst (FF)           +10.1 ps            +9.6 ps
Clock latency, skew        227 ps, 10 ps       491 ps, 16 ps
Static drop (VDD)          0.73%               1.79%
Power at TT                37.3 mW             324.5 mW
Mutants, all and control   30 and 18           30 and 17
=========================  ==================  ==================

The project's own checks ran on the same layouts (``make checks``, 63 of
65 passed). Flat timing across both levels passes in every mode at SS and
FF (worst setup +19.2 ps in func and mbist at SS, worst hold +9.7 ps at
FF). The SRAM paths keep 173.9 ps of read and 288.9 ps of write slack over
all 40 SRAMs, the port registers lie within 8.6 ps of their level's mean,
the port budgets hold in all 35 groups, the bank stands at 62.0%, and SLVT
is 6.3% of the assembled cells. The two failures are the east port
registers, up to 162.4 um (``dp_report``) and 164.7 um (``dp_override``)
from their pins. The scan shift simulation compared every bit of all 132 top
chains and the 12 bank chains, the MBIST record named a forced bit in bank
5's SRAM 2 in 2,986 core cycles in RTL and netlist simulation and, in the
sweep in both, a forced bit in each of the 40 SRAMs (41 runs each, at most
2,988 cycles), and the
four-state reset run found no unknown control output on the RTL, synthesized
and routed netlists of both levels. Each own check's bad case failed as it
must (``make checks-cases``).

2.15 Benches after the result valid outputs (commit 8c39a0b)
-------------------------------------------------------------

Commit 9c5f48b removed the banks' ``result_l1_valid`` and
``result_l2_valid`` outputs, which the top never read, so the bank bench no
longer compiled. In the cycle of a due result the bench now compares every
field with the model, all of them zero for a miss and for a lookup during
the memory test, and in every other cycle it requires all result fields to
be zero. The checks of both levels were run on commit 8c39a0b with
``--only lock,design,bench,mutants,coverage`` at ``-j 4`` (4 and 20
minutes) and passed. Coverage is 100% of lines and branches at the bank and
98.8% of lines and 98.3% of branches at the top.

The override run measures the result latency in a bank of pair 0 (bank 1)
and of pair 3 (bank 6), the end pairs of the spine. F0 and the FTQ writes
have no port, and the sign-off runs the bench on flattened netlists, so the
bench times them from the port events that the interface specification ties
to them. F0 takes a redirect at the second edge after the one that samples
it, the FTQ write of an L2 result is the edge before the entry's
``dp_report``, and F0 takes the target of an L1 or L2 override at the edge
after the FTQ write of the overriding result. The figures are ``l1_result_cycles`` 5 and
``l2_result_cycles`` 6 in both pairs, as the lookup pipeline of the
specification gives, and the two ways of timing the L2 write agree. The
bench fails above 5 and 6 cycles.

The survivors of the last whole sign-off (b14 and t20) are listed in the
table below, with the test that now catches each. The bank's draw lost the
mutant of a removed register and was renumbered, so its two survivors
are now numbers 98 and 107. Each test was first seen to catch its mutant in
a local simulation of the mutated line in a scratch copy of the RTL.

=========  ===========================================  ========  ========  ==================================
Mutant     Change                                       b14, t20  8c39a0b   Test
=========  ===========================================  ========  ========  ==================================
bank 99    lookup touch of way 2 or 3 leaves PLRU       survived  caught    sweep: lookups of ways 2 and 3
           bit 2 of set 55                                                  in every L2 set, then a victim
bank 108   RMW way register reloads after its select    survived  caught    meet: a lookup of an empty set
           step                                                             meets an update's merge
top 100    bit 14 of the drop counter toggles in        survived  caught    update: the drop count read
           every cycle                                                      eight more times at other edges
top 95     ``micro_write_valid`` without its reset      survived  survived  equivalent, see below
top 110    first failure also captured when idle        survived  survived  equivalent, see below
=========  ===========================================  ========  ========  ==================================

The bank now catches 30 of 30 mutants and 20 of 20 control mutants, the top
30 of 30 (one set aside) and 18 of 20 control mutants (one proved equivalent
by the check).

Top mutant 95 loads ``micro_write_valid`` from ``micro_write ||
micro_invalidate`` in reset as well. Both terms contain ``port_valid``,
which the core reset clears at its first edge, so the flag is 0 from the
second edge of a reset on. It can differ only after the first edge, where a
resolve taken just before the reset leaves it at 1, and the micro-BTB takes
it at the second edge, where its own reset has priority over the pending
write, the victim pointer and the valid bits. Any reset of two edges or more
hides the mutant, and the minimum ``rst_n`` length of 8 cycles keeps every
flop at least three edges in reset. The sign-off's proof allows resets of
one edge, where the mutant does show, so it stays a survivor.

Top mutant 110 makes ``collecting`` true whenever ``element`` is not 0. That
adds only the idle state after a march, where ``element`` is 6, because the
clear state resets the first failure with priority and the sweep after a
march collects in both versions. When idle, the fail flags no longer change,
since they are set only by the reads of elements 1 to 5, so a set flag was
already captured during the run. A capture there would not show either,
because the first failing bank and SRAM reach STATUS only at the answer of
a march, and every march passes the clear state first. An SRAM fault changes
only what the march reads, so no fault injected from the bench can expose
it.

Both arguments were also checked by a property-directed reachability proof
(Yosys and ABC's ``pdr``) of the mutated module against the original, with
every input free, from a start of zeros. For mutant 110 the fail flags were
free as well, and the outputs of ``mbist_ctrl`` were proved equal (139 s).
For mutant 95 the resets were held for at least two edges, and the outputs
of ``update_ctrl`` were proved equal, with ``micro_write_valid`` equal at
every edge where the reset is high (under 1 s). The same proof with resets
of one edge finds a difference, and a control mutant of ``mbist_ctrl``
(``bist_clear`` stuck at 0) was found in 5 frames. These proofs are not kept
as project checks. The bench was not run on netlists, because no netlist of
commit 9c5f48b exists yet.

2.16 Closure layouts (b15 to b17, t21 to t24)
---------------------------------------------

From commit 3bd5461 on, both outlines are fixed figures of the floorplan
settings, and the banks have no result valid outputs. Each run below
answers one failure of the run before it.

Run b15 laid the bank out with a budgeted transition on each input group
for both setup and hold. Its sign-off then failed hold on 125 input paths
in every mode and corner, because sign-off drives the inputs with the
BUFx4 that its constraint checks require on every input that is not a pad,
and the faster edge arrives earlier::

    fail hold/func/SS: -0.018015 ns (at least 0), lookup_va[32] to
    lookup_va_q[32]$_DFF_P_/D; 125 of 6833 endpoints miss, by 1.716 ns in all

From b16 on, the layout constraints take the budgeted edge for setup only
(``set_input_transition -max``) and keep the driving cell for hold
(``set_driving_cell -min``), as sign-off does.

The first top on the fixed outline (t21) left one ``dp_report`` register
28 um inside the spine (184.2 um from its pin), because the port bands
guided only the global placement. From t22 on, the members of the port bands
are pulled into their band after global placement and held there (FIRM)
from the first legal placement on. t22 then missed the gating check of the
fill bus's stage-2 clock gate by 0.6 ps after the extraction that follows
fill. Its enable crosses the whole spine, and the routed repair had aimed
at zero plus a fill share of 0.5 ps. From t23 on, the top's routed repair
aims 5 ps above zero.

The whole sign-off of t23 failed one item. Placement repair had rebuilt the
core reset's test-mode bypass as an OA21 and a NAND2 that compute the
synchronized reset alone, yet still wire the raw ``rst_n`` into it::

    fail reset/rst_n: in mode mbist, rst_n to bank_rst_n: stage 1 of 2
    (bank_rst_n) must feed one flip-flop of its own clock and nothing else,
    and feeds u_bank0.rst_n, u_bank1.rst_n, u_bank2.rst_n and 5 more

From t24 on, the gates that ``test_mode`` drives are marked do-not-touch
before placement repair, so they stay as synthesized.

The port budget check on t21 found ``bist_read`` arriving with a 104.4 ps
edge against its budget of 100 ps (t20 plus 20 ps), and at FF four output
groups needed the bank to hold its outputs up to 26.7 ps after the mean
clock arrival, more than the ``-min`` of 0 promised, because the top's
capture registers are clocked up to 57 ps after the bank's launch at FF.
Run b17 takes the budget table's new figures: each input edge is the worst
of t20 and t21 plus 40 ps, in steps of 10 ps, and every output keeps
-40 ps of hold outside. The budget check then passed in func and mbist at SS
and FF on b17 and t24 (tightest: ``update_l1_tag`` 648.1 of 650 ps,
``update_target`` edge 167.6 of 170 ps, hold margin 18.7 ps).

==================================  ===================  ===================
Item                                Before               After
==================================  ===================  ===================
Bank input hold at sign-off         -18.0 ps (b15)       met (b17)
East port registers from pins       184.2 um (t21)       162.3 um (t24)
Top flow setup (budget view)        -0.6 ps (t22)        +14.1 ps (t24)
Top crossings at sign-off           failed (t23)         passed (t24)
Worst input edge over budget        +4.4 ps (t21)        -2.4 ps (t24)
==================================  ===================  ===================

2.17 Continuous integration from an empty build (commit b9fe5f8)
-----------------------------------------------------------------

The README's test command was run by ``.ci/run`` in a fresh clone of
commit b9fe5f8 with an empty build folder and an empty ``HOME``. It passed
17 of 17 steps in 1,688 s (28 minutes). The machine was shared during the
run: the last 15 minutes of a whole sign-off run of the top overlapped its
start, and the flow of the closure run overlapped the top's routed checks.
The times at which each step ended are given in the table below.

==============================  ========  ===================================
Step                            Ended     Note
==============================  ========  ===================================
flow of the bank                3.5 min   bank to GDS and its abstract
flow of the top                 10.0 min  top to GDS
slack and layout checks         10.2 min
early sign-off, bank and top    18.0 min
bench, mutants and coverage     15.3 min  background, top level (bank 2.9)
routed checks, bank and top     26.0 min  top alone 7 minutes
equivalence and simulations     28.1 min
==============================  ========  ===================================

The foreground chain sets the time: the flow, then the early and routed
sign-off checks of the top, 12 of the 28 minutes. The background bench of
the top, with its mutants and now coverage, ends inside that chain, so
adding coverage to the CI sign-off step did not lengthen the run. The
earlier CI run of the landing of commit 46e1b1d, without coverage, took
1,285 s. No step was cut.

2.18 Memory test record (closure run)
-------------------------------------

The march run over all 40 SRAMs is started and read back over the ring, in
RTL and on the final netlists of both levels (zero-delay), by
``make mbist-record`` and ``make mbist-record-sweep``. The bench writes
COMMAND, polls STATUS until ``busy`` falls, and reads FAIL_LOW and
FAIL_HIGH, as the integration notes describe (section 9). The results of the
closure run are listed in the table below; ``runs/excerpts/mbist_record.txt``
holds the record of the first target.

===========================  =====================  ==========================
Run                          Core cycles            Result
===========================  =====================  ==========================
clean, RTL and netlist       2,986                  STATUS 0x12, no SRAM named
bank 5 SRAM 2, bit 37 stuck  2,986                  bank 5 SRAM 2 named
at 0, RTL and netlist
sweep: each of the 40 SRAMs  2,986 to 2,988         the right bank and SRAM
in turn, RTL and netlist                            named in all 80 runs
===========================  =====================  ==========================

``make mbist-record-bad`` checks that the bench fails when the fault is
missing or named wrongly; both cases failed as they must.

2.19 Closure run (commit 1fd96b2)
---------------------------------

Commit 1fd96b2 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="--release -j 10"`` ran there on
2026-12-24 (``THREADS=8``, ``CHECK_THREADS=6``). It rebuilt both levels to
GDS with DEFs byte-identical to those of runs b17 and t24, and then ran the
whole sign-off of each level against the release bars beside the own checks.
Both levels ended in SIGNOFF PASS: the bank with 28 checks passed, the top
with 29, and the record check found every main figure equal to
``runs/signoff.csv``. The lock check had nothing to compare in the clone,
which has no locked limits beside it; it passed in the runs of b17 and t24.
Every own step passed: 76 of 76 own checks, every bad case, equivalence of
the synthesized and routed netlists of both levels, the reset run, scan
shift through all 144 chains, the MBIST record and sweep, and the timing
of the hand-off views, 12 of 12 sessions within 0.01 ps of the mode's own
constraints. The run took 4,764 s (79 minutes). In the same checkout,
``make views`` then built every hand-off view of both levels, ``make pins``
the pin order, and ``make views-check-cases`` failed its bad case as it
must. The main figures are in the table below; ``runs/excerpts/`` holds
short excerpts of the reports (``signoff_closure_bank.txt``,
``signoff_closure_top.txt``, ``own_checks.txt``, ``flat_timing.txt`` and
``mbist_record.txt``).

=========================  ==================  ==================
Figure                     Bank (b17)          Top (t24)
=========================  ==================  ==================
Setup, worst (SS)          +33.4 ps            +24.2 ps
Hold, worst (FF)           +7.3 ps             +10.9 ps
Clock latency, skew        228 ps, 12.9 ps     476 ps, 15.6 ps
Static drop (VDD)          0.56%               1.81%
Power at TT                37.8 mW             328.0 mW
Mutants, all and control   30 and 20           30 and 18
Coverage, lines, branches  100%, 100%          98.8%, 98.3%
Flat setup, hold                               +16.1 ps, +9.7 ps
=========================  ==================  ==================

2.20 Mutant draws after release 1.0
-----------------------------------

The mutants that sign-off draws depend on ``--seed``. The release 1.0 benches
caught 30 of 30 mutants and 20 of 20 control mutants at the bank and 30 of 30
and 18 of 20 at the top at the default draw, but other draws showed that
several tests had been written for the drawn survivors rather than for their
classes. The bank bench was rewritten around the SRAM access schedule of the
specification, section 8.3: the SRAM models record every enabled cycle
(``sim/sram_access.sv``), and the bench compares the record with the
schedule, word for word on writes, and fails on any extra or missing enable.
An extra enable planted in a scratch copy of the RTL was seen to fail it
before it was relied on. New tests cover every slot field and merge rule in
every way of both levels, a push at the edge of a pop, and touch-then-victim
sequences in every L1 and L2 set. Seed 5 was held out while the tests were
written and was run once afterwards, reported as it came.

The table below gives the bank's figures (caught of 30 and of 20 control
mutants), from ``signoff run signoff/btb_bank.toml --only mutants --seed N``.

==========  ======================  ======================================
Draw        Release 1.0 bench       Bench of commit fbc7fd5
==========  ======================  ======================================
default     30, 20                  30, 20
seed 2      29, 19 (21, 96)         30, 20
seed 3      30, 17 (91, 104, 107)   30, 20
seed 5      not run                 30, 19 (109), run once after the bench
==========  ======================  ======================================

Commit 98438a3 then drove the memory test inputs at random while
``bist_active`` is low, inside the two random runs, with a shift register of
the bench's own so that the rest of their traffic is unchanged. With it the
bank catches 30 of 30 and 20 of 20 at the default draw and at seeds 2, 3 and
5 alike; seed 5 is no longer held out. Mutant 90 (``kind != KIND_EMPTY``
stuck at 1 in ``bank_merge``) is caught only by the traffic of the second
random run, with no directed test, so another draw of the traffic can lose
it.

Survivor 109 (``bist_active`` stuck at 1 in the L2 write select of
``bank_sram_mux``) shows only when ``bist_write`` arrives while
``bist_active`` is low, which no test drove; the interface description,
section 5.7, says that the memory test inputs act only with ``bist_active``
high, so it is no equivalent mutant, and it got a test (below). Bank coverage stays
at 100% of lines and branches, and the top bench passes with the new SRAM
models.

The top's draws were run at seed 2 on commit d4f7649 (23 of 30, below the
85% bar, and 18 of 20), with survivors in the micro-BTB entry bits, the RMW
offset match and change detection, the update queue full, the drop counter,
a lookup stage bit, the ring reset synchronizer's test-mode bypass, the L2
slot target mask and a COMMAND write while busy. At seed 3 the top bench with the ECO's tests, on the patched RTL, caught 25
of 30 (a miss) and 16 of 20, and the release 1.0 bench misses the same nine
mutants (``micro_write_kind``, the bank merge, result slots, update queue,
``mbist_ctrl`` and the override's ``commit_pending``); at seed 2 it left the
same survivors as above. The top bench of commit 8358343 then gave each class a test in
every instance (all 16 micro-BTB entries through micro-only predictions, every
slot of every way in all 8 banks, the merge cases at every slot, six commands
in a row to each bank, the drop counter to saturation, COMMAND while busy,
the test-mode reset bypass at the ports). On the release 1.0 RTL it caught 30
and 18 at the default draw, 30 and 20 at seed 2, 29 and 19 at seed 3, and at
the held-out seed 5, run once, 28 and 16, all above the bars; coverage 98.8%
of lines and 98.3% of branches. The seed 5 survivors (the FAR rule at L1,
high L1 target bits, commits on every FTQ index, the timing of a queued
command, and two not argued) are open.

2.21 DRC draws
--------------

Sign-off runs the kit's DRC deck on a fifth of the die's windows in each
draw: 36 of the bank's 176 and 310 of the top's 1,548. Markers in the rules
that stock blocks break too are not judged. The draws run so far on the
release 1.0 layouts (b17 and t24, rebuilt byte for byte) are listed below.

==========  =================================  ========================
Draw        Bank (36 of 176 windows)           Top (310 of 1,548)
==========  =================================  ========================
default     passed (closure run)               passed (closure run)
seed 2      passed, 14,246 markers not judged  passed, 237,953 not judged
seed 3      passed, 14,160 markers not judged  passed, 237,302 not judged
seed 5      passed, 13,344 markers not judged  passed, 237,410 not judged
==========  =================================  ========================

The bank draws took 7 minutes each at ``-j 2`` and the top's draws 43, 55
and 53 minutes at ``-j 3`` (seeds 2, 3 and 5), beside other runs.

The ECO'd top of release 1.1 (``build/stonefish_btb_eco1/final.def``,
SHA-256 4235e7ce...) was drawn at the same seeds with
``signoff run signoff/stonefish_btb_eco1.toml --only drc --seed N``, three
draws side by side at ``-j 3``, 56 to 57 minutes each. Its default draw is
that of the release run.

==========  ======================================
Draw        ECO'd top (310 of 1,548 windows)
==========  ======================================
seed 2      passed, 238,581 markers not judged
seed 3      passed, 238,055 markers not judged
seed 5      passed, 237,985 markers not judged
==========  ======================================

The windows that the draws share were not counted, so how much of each die
the draws cover together is not known.

3 Not run
=========

The netlist simulations of scan and MBIST are zero-delay, with no SDF. The
port budget check runs in func and mbist; it does not run in scan_shift,
whose 10 ns period leaves every port path several nanoseconds of slack. The
bank bench was not run on the netlists outside the sign-off runs.

4 RTL freeze
============

The RTL was frozen at commit 8ffe0dc, and both levels were signed off on it
(runs b11 and t13, and again b14 and t20). The closure review then found
the banks' result valid outputs unread at the top (design review, finding
C6), and commit 9c5f48b removed them with the five registers behind them;
no other RTL has changed since the freeze. The partition budgets were
declared at commit 57ad74e and completed at commit b9fe5f8 with an input
edge for every input group and a hold budget for every output, in one table
that writes the bank's constraints, its sign-off configuration and section
7 of the integration notes (section 2.16).
