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
Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, before the clock tree (ideal clocks), so hold is shown
only as a trend. Congestion is the router's estimate after placement. Runs b1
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

3 Not yet run
=============

Clock trees, routing, the fast corner, extracted parasitics, IR drop and the
full sign-off run have not been run on these databases. The scan shift
simulation, flat timing and the MBIST netlist record are not written yet.
