==================================
Stonefish-BTB integration notes
==================================

1 Block
=======

Stonefish-BTB is the branch target buffer of one core's front end. Each core
carries one instance of ``stonefish_btb``, so the die holds 96. An instance
contains eight placed copies of the hardened partition ``btb_bank`` and 40
SRAMs. The function, sizes and floorplan are given in the Stonefish-BTB
specification, and every port and field in the Stonefish-BTB interface
specification.

The outlines are fixed in the floorplan settings of each level, as given in
the table below.

=================  ====================  =====================================
Level              Outline (w x h)       Orientation
=================  ====================  =====================================
``stonefish_btb``  353.048 x 424.080 um  R0 in the chip
``btb_bank``       151.524 x 101.520 um  R0 in the west column, MY in the east
=================  ====================  =====================================

The banks stand in two columns of four on a 107.52 um row pitch, with the
50 um spine between the columns and 6 um plain channels between the rows.
The top must be placed in R0, because its port groups face their neighbours
only in that orientation (section 2) and its port paths were timed with the
pins where they stand. Every bank pin lies on the spine-side edge, so one
bank abstract serves both of its orientations.

2 Edges
=======

The ports stand on the edges listed in the table below, so the block sits with
fetch to its north, the branch unit to its south and the direction predictor
to its east.

=======  ==========================================================  ======
Edge     Ports                                                       Pins
=======  ==========================================================  ======
north    ``ftq_valid``, ``ftq_ready``, ``ftq_data``,                 610
         ``fill_out_data``, ``fill_out_ctrl``
south    ``resolve_valid``, ``resolve_data``, ``fill_in_data``,      649
         ``fill_in_ctrl``
east     ``dp_report``, ``dp_override``                              120
west     ``ring_*``, ``scan_in``, ``scan_out``, ``scan_en``,         288
         ``test_mode``, ``clk``, ``rst_n``, ``ring_clk``,
         ``ring_rst_n``
=======  ==========================================================  ======

The north and south pins stand on the spine's 50 um on M5 and M7, and the
east and west pins in the three 6 um channel mouths of their edge on M4 and
M6. The clock, reset and ring pins stand in the middle mouth of the west edge.
The pin order of each level (edge, pin, layer and centre) is written from its
routed database by ``make pins`` into ``doc/stonefish_btb_pins.txt`` and
``doc/btb_bank_pins.txt``.

The top routes signals on M2 to M7 and its clock trees on M4 to M7, and the
banks route on M1 to M6. M8 and M9 carry only the power grid (section 8).
The LEF abstract of each level blocks every layer that the level uses over
its whole outline except at the pins, M1 to M9 at the top and M1 to M6 in the
bank, so no chip wire may cross the block. Note
that the obstructions reach 0.023 um past the south edge of both abstracts
and past the north edge of the bank's, so a neighbour must keep that
distance there.

3 Port budgets
==============

The top-level port budgets are locked. They are given in the table below as
the delay outside the block, relative to the port's clock in modes ``func``
and ``mbist``, and count from the mean clock arrival at the block's registers.

========================================  =========  ========  ============
Ports                                     Direction  Delay     Clock
========================================  =========  ========  ============
``ftq_valid``, ``ftq_data``               out        340 ps    ``clk``
``ftq_ready``                             in         340 ps    ``clk``
``resolve_valid``, ``resolve_data``       in         520 ps    ``clk``
``dp_report``                             out        430 ps    ``clk``
``dp_override``                           in         430 ps    ``clk``
``fill_in_data``, ``fill_in_ctrl``        in         480 ps    ``clk``
``fill_out_data``, ``fill_out_ctrl``      out        340 ps    ``clk``
``ring_in_data``, ``ring_in_frame``       in         1.6 ns    ``ring_clk``
``ring_out_data``, ``ring_out_frame``     out        1.6 ns    ``ring_clk``
========================================  =========  ========  ============

Every input except ``ftq_ready`` is captured in a port register, and every
output comes from a register, so the block adds one register, its wire and at
most one gate to each port path. ``ftq_ready`` passes one gate level into the
FTQ output register and read pointer. The fill bus has exactly two of its
pipeline registers inside the outline, and its latency through the block is two
cycles.

4 Clocks and resets
===================

The chip must deliver the clocks in the table below.

==============  ============================  ==================================
Port            Frequency                     Notes
==============  ============================  ==================================
``clk``         1.05 GHz (0.952 ns)           also the memory test clock
``ring_clk``    250 MHz (4.0 ns)              asynchronous to ``clk``
both            100 MHz (10 ns)               scan shift
==============  ============================  ==================================

The block is timed with 30 ps setup and 8 ps hold uncertainty on every clock,
which must cover the jitter and skew of the delivered clock.

Both clock trees are built inside the block from their pins, so the chip
delivers the edge at the pin and the block's insertion delay follows it. A
port budget counts from the mean clock arrival at the block's registers
(section 3), so an output of the block is launched, and an input captured,
that much after the edge at the clock pin, and the chip's side of each port
path must be timed so. The eight bank clock pins are fed
ahead of the top's registers by the bank's own insertion delay, so the
registers on both sides of a bank port are clocked together. The figures of
the trees are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured by
     - Value
   * - ``clk`` insertion delay, pin to mean register arrival, SS
     - sign-off of the top
     - 516 ps (release 1.2, run t3; 476 ps in release 1.0)
   * - ``clk`` skew over the top's registers, SS
     - sign-off of the top
     - 11.6 ps (release 1.2, run t3; 15.6 ps in release 1.0)
   * - Port registers, largest distance from their level's mean arrival
     - ``make checks-budgets``
     - top 9.5 ps, banks 12.0 ps at SS (release 1.2; 8.0 and 7.7 ps in
       release 1.0)
   * - ``clk`` insertion delay of the bank, pin to mean register arrival, SS
     - bank abstract
     - 213.0 ps (release 1.2, run b5; 192.4 ps in release 1.0)
   * - ``ring_clk`` insertion delay, pin to mean register arrival, SS
     - sign-off of the top
     - 227 ps (release 1.2, run t3; 239 ps in release 1.0)

The resets are asynchronous and active low, and each is synchronized inside
the block in its own domain. They may be asserted and released in any order.
Their requirements are given in the table below.

==============  ==========================  ===================================
Reset           Minimum length              Clock that must run during it
==============  ==========================  ===================================
``rst_n``       8 ``clk`` cycles            ``clk``
``ring_rst_n``  4 ``ring_clk`` cycles       ``ring_clk``
==============  ==========================  ===================================

After a core reset, the block makes no prediction until the branch unit sends a
resolve with ``mispredict`` set, which gives the first fetch address. The first
entry is offered to fetch 10 cycles after that resolve. The SRAMs are cleared
in the first 256 cycles after the reset, and lookups meanwhile miss. The ring
master must not send frames during a ring reset. In scan mode ``test_mode``
passes the raw resets past the synchronizers.

5 Modes and scan
================

The block is timed in three modes, each with its own constraints. The test
inputs that each mode holds are given in the table below. ``bist_active`` is
the internal select of the SRAM collars in every bank, driven by one register
of the memory test controller.

==============  =========  ============  ===========  =============  ===============
Mode            ``clk``    ``ring_clk``  ``scan_en``  ``test_mode``  ``bist_active``
==============  =========  ============  ===========  =============  ===============
``func``        0.952 ns   4.0 ns        0            0              0
``mbist``       0.952 ns   4.0 ns        0            0              free
``scan_shift``  10 ns      10 ns         1            1              free
==============  =========  ============  ===========  =============  ===============

In operation and during a march run the chip must hold ``scan_en`` and
``test_mode`` low. No mode switches ``scan_en`` at speed, so there is no
at-speed capture mode, and the setup of ``scan_en`` and ``test_mode`` is not
timed.

The block has 132 scan chains, each of at most 300 flops, confined to one
partition or to the top and to one clock domain. Each chain has its own pair
of ports, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Port bits
     - Chains
     - Count
   * - [35:0]
     - the top's own chains
     - 36
   * - [36 + 12 *b* + 11 : 36 + 12 *b*]
     - chains of bank *b*, *b* = 0 to 7
     - 12 each

Chain 0 holds the ring-domain flops and shifts on ``ring_clk``, and every other
chain shifts on ``clk``. During shift ``scan_en`` and ``test_mode`` are high
and both clocks run at 10 ns. The scan ports are given 20% of their clock's
period outside the block in every mode, 190 ps in ``func`` and 2 ns in
``scan_shift``. A chain load takes 300 cycles, 3 us. The SRAM enables are held
off during shift. The longest stitched chain, which ``make checks-layout``
reports, holds 251 flops in the bank and 293 at the top (closure run, b17
and t24). From release 1.1 chain 0 holds 127 flops rather than 125, because
CONTROL and its write select join it ahead of the ring node's command write
select; the two stages of its synchronizer stay outside the chains.

6 Hand-off views
================

``make views`` builds the views of both levels from their routed databases
into ``build/views/stonefish_btb/`` and ``build/views/btb_bank/``, and
``make pins`` writes the pin order. The views are listed in the table below,
with ``LEVEL`` standing for the level's name. Each is a copy of, or is
written from, the final stage of the level, after fill and the routed
repair. Flat timing with the routed netlists and SPEF of both levels is the
reference for the timing of the assembled block.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 26 24

   * - File
     - Target
     - Corner
     - Source
     - Read by
   * - ``LEVEL.odb``
     - ``views``
     - all
     - final stage database
     - the netlist and pin order writers
   * - ``LEVEL.def``
     - ``views``
     - all
     - final stage, written with the database
     - sign-off of the level, ``make checks-layout``
   * - ``LEVEL.gds``
     - ``views``, ``gds``
     - all
     - final DEF with the cells' layouts and, at the top, the banks' GDS
       merged (SRAM cells empty, section 10)
     - sign-off DRC and LVS of the level
   * - ``LEVEL.lef``
     - ``views``, ``abstract-LEVEL``
     - all
     - final stage, every layer used blocked but the pins
     - the bank's by the top's layout and sign-off; the top's by no check
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``views``, ``abstract-LEVEL``
     - SS, TT, FF, one session each
     - final stage with its SPEF, in the merged flow constraints without
       the ports' driving cells; the top's with the banks' measured views
     - the bank's by the top's sign-off; the top's by no check
   * - ``LEVEL.v``
     - ``views``
     - all
     - final stage database, without fill, taps, decaps and antenna diodes
     - ``make views-check``
   * - ``LEVEL_physical.v``
     - ``views``
     - all
     - netlist of the final stage with every cell
     - ``make checks-flat``, ``make scan-shift``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``views``
     - all, one set of extraction rules
     - extraction of the final stage
     - ``make views-check`` (SS, FF), ``make checks-flat``
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_scan_shift.sdc``
     - ``views``
     - SS and FF
     - the mode's constraints read on the routed netlist and SPEF
     - ``make views-check``
   * - ``doc/LEVEL_pins.txt``
     - ``pins``
     - all
     - final stage database
     - ``make checks-layout`` holds the same pins to their edges and layers

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. The Liberty views are written one corner a session,
because with several corners loaded every view would take the slow corner's
clock-to-output, and without the ports' driving cells, which the model
writer would otherwise add to every arc. The top's layout reads a budget
copy of the bank's slow view (section 7), which is not a hand-off view.

Each hand-off SDC is written by the flow from the mode's own constraints, read
as the flow reads them behind the clock tree, on the routed netlist with its
SPEF at SS and FF together. Every figure in it is a number in ps, and it
sources no file and calls no procedure of the project. A port delay counts from the clock
arrival at one register clock pin named by ``-reference_pin``, the register
nearest the mean arrival at both corners. The file reads in a plain timer
after ``read_liberty``, ``read_verilog``, ``link_design`` and ``read_spef``.
``make views-check`` loads the netlist, SPEF and SDC of each level in such a
session for every mode at SS and FF, and requires the worst setup and hold
slack to be within 1 ps of a session that reads the mode's constraints as the
flow does. A copy of
the bank's functional SDC with the core clock 10 ps slower must fail it
(``make views-check-cases``).

The hand-off also contains the partition budgets (section 7), the excerpt of
flat timing of the whole design and across the bank boundaries
(``runs/excerpts/flat_timing.txt``, written by ``make flat-excerpt``) and
the memory test simulation record. The excerpt lists paths into data pins
and ports apart from those into scan inputs, because a scan flop's SI pin is
timed in every mode. The table below gives the worst of each in func on the
released layouts. Sign-off's own hold figure of the top (+10.9 ps at FF)
ends on a scan input (``u_update_ctrl.micro_write_block[36]``), and the
worst flat hold at FF (+9.7 ps) on the scan input of a shift path inside a
bank.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path in func
     - Setup SS, data
     - Setup SS, scan input
     - Hold FF, data
     - Hold FF, scan input
   * - Whole design
     - +16.1 ps
     - +251.2 ps
     - +15.7 ps
     - +9.7 ps
   * - Top to bank
     - +64.2 ps
     - +251.2 ps
     - +37.8 ps
     - +59.0 ps
   * - Bank to top
     - +78.5 ps
     - no path
     - +35.4 ps
     - no path

7 Partition budgets
===================

The ``btb_bank`` ports are timed with the budgets in the table below. Each is
the share of the 952 ps period outside the bank, counted from the mean clock
arrival at the bank's registers, with a minimum of 0. They are the partition
budgets of RTL freeze, derived from the routed top: for each port group the
check below measured the top's worst share over all eight copies and the
bank's limit (the largest share that the bank's own paths leave), and the
budget splits the room between the two evenly, in steps of 10 ps. The
figures come from the top of run t13, and the lookup address's from run
t18. Every pin lies on the spine-side edge, and each figure is the worst of
both columns, so one constraint set holds for the R0 and MY copies alike.
The edge of an input group is its budgeted transition: the slowest edge that
the routed tops of runs t20 and t21 delivered at the bank's first cells at
SS, with a margin of 40 ps, rounded up to 10 ps. The margin covers the
change from one top layout to the next, which moved the edges by up to
30 ps. The clock pin is left to the clock tree and has no edge budget.
Every output keeps 40 ps of hold outside the bank (``-min`` of -40 ps),
because at FF the top's capture registers are clocked up to 57 ps after the
bank's launch registers, whose clock pins are fed ahead by the bank's
insertion delay at SS.

.. Written by scripts/budget_files.py from constraints/btb_bank/budgets.csv

======================  ===========  ======================================  ========
Ports                   Direction    Outside                                 Edge
======================  ===========  ======================================  ========
``lookup_va``           in           630 ps                                  220 ps
``lookup_valid``        in           570 ps                                  160 ps
``lookup_offset``       in           640 ps                                  180 ps
``update_valid``        in           610 ps                                  150 ps
``update_set``          in           670 ps                                  180 ps
``update_l1_tag``       in           650 ps                                  180 ps
``update_l2_tag``       in           660 ps                                  190 ps
``update_offset``       in           620 ps                                  150 ps
``update_kind``         in           620 ps                                  160 ps
``update_taken``        in           620 ps                                  150 ps
``update_region``       in           650 ps                                  150 ps
``update_target``       in           670 ps                                  170 ps
``update_drop``         out          570 ps
``result_l1_hit``       out          520 ps
``result_l1_way``       out          630 ps
``result_l1_taken``     out          590 ps
``result_l1_slot``      out          630 ps
``result_l1_slots``     out          550 ps
``result_l1_target``    out          530 ps
``result_l2_hit``       out          650 ps
``result_l2_way``       out          600 ps
``result_l2_taken``     out          610 ps
``result_l2_slot``      out          660 ps
``result_l2_slots``     out          700 ps
``result_l2_target``    out          640 ps
``bist_active``         in           600 ps                                  150 ps
``bist_write``          in           610 ps                                  150 ps
``bist_read``           in           610 ps                                  150 ps
``bist_address``        in           630 ps                                  170 ps
``bist_data``           in           660 ps                                  170 ps
``bist_expect``         in           620 ps                                  150 ps
``bist_clear``          in           600 ps                                  170 ps
``bist_fail``           out          580 ps
``rst_n``               in           490 ps                                  160 ps
``scan_en``             in           64.1% of the period (610 ps in func)    190 ps
``test_mode``           in           64.1% of the period (610 ps in func)    170 ps
``scan_in``             in           64.1% of the period (610 ps in func)    180 ps
``scan_out``            out          45.2% of the period (430 ps in func)
======================  ===========  ======================================  ========

.. End of the generated budgets

Every output is loaded with 30 fF, the longest top net on a bank output
with its loads (29 fF). The sign-off command requires a driving cell on
every input that is not a pad, and the timer ignores an input transition on
a port that has one. The bank's mode constraints therefore drive every input
with a BUFx4, while its layout constraints, which synthesis and every layout
stage read, time each input group at its budgeted edge, so that the bank is
laid out and repaired against the edges that the top delivers. The delays
also stand in the bank's sign-off configuration. The table above, the
constraints and the configuration are written from one budget table by
``make budget-files``, and a budget is changed there only.

The top is laid out against these budgets rather than against the bank's
measured paths. The bank's views include a budget copy of the slow view, in
which every port path that meets its budget is lengthened by its slack on
the wire between the port and the bank's first or last cell. The top's
layout reads that copy, so its own share of each port path cannot grow into
the bank's spare slack. A budget copy of the fast view likewise raises each
input's hold requirement to at least the mean clock arrival at the bank's
registers plus the input's ``-min`` budget, so that the top's hold repair
keeps to the budget where the bank's own input path has hold to spare.
Inputs that every mode holds constant keep their measured requirement.
Sign-off, flat timing and the hand-off use the measured views.

``make checks-budgets`` runs the checks in the table below, one session
each, on the flat routed design (every pin of every copy) or on the routed
bank alone, and fails if any of them fails. Each flat session writes its
measured table into the build folder through ``scripts/port_budgets.tcl``,
the session in func at SS into ``build/checks/budgets/table_func-SS.txt``.
``make budget-table`` copies that table into ``doc/btb_bank_budgets.txt``.
Its header line names the make target, the commit of the checkout
(``git rev-parse HEAD``) and the build files that the session read. After
the sessions, ``make checks-budgets`` compares every line below that header
with the table just written, and fails on any difference. A new layout of
either level that moves a figure fails the check until ``make budget-table``
has been run on it and the table committed.

==========  ============  ======  ===============================================
Check       Modes         Corner  Shows
==========  ============  ======  ===============================================
budgets     func, mbist   SS      the top's share of each port path within its
                                  budget, and each budget within the bank's limit
edges       func, mbist   SS      the top's slowest edge at each bank input
                                  within the group's edge budget
hold        func, mbist   FF      the top's earliest arrival at each input, and
                                  its latest hold requirement at each output,
                                  against the -min budget
skew        func, mbist   SS, FF  the port registers of both levels within 5%
                                  of the period of their level's mean clock
                                  arrival
bank        func, mbist   SS      the routed bank alone, at the budgeted edges,
                                  with positive slack on every input path
files                             the constraints, the configuration and the
                                  table above written from the budget table
table       func          SS      ``doc/btb_bank_budgets.txt`` equal to the
                                  measured table below its header
==========  ============  ======  ===============================================

The flat checks take each bank pin at the bank's first or last cell on its
net, so the short wire inside the bank counts as outside. The top's side is
shown by budgets, edges and hold, the bank's side by budgets (its limit) and
bank.

8 Power for IR analysis
=======================

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS, with no
power domains. Its supply pins are the M9 straps of the top's grid, 2 um wide
on a 12.5 um pitch for each rail across the whole outline, which the chip
connects by bumps on M9. The LEF shows each strap as a pin only at its ends on
the south and north edges, so the chip's bump plan is taken from the DEF or
the GDS. Below M9, the banks' M6 straps are their supply pins and join the
top's M7 straps.

The static drop limit of 3% per rail is shared as 1% in each bank and 2% at
the top. The chip grid must therefore keep its own drop at the block's bumps
out of this budget. The analysis assumes the bumps in the table below, which
``signoff/bump_sources.tcl`` places on the M9 straps of the top's DEF.

==================  ===================================================
Item                Bump model
==================  ===================================================
Grid                50 um pitch on each rail
``VDD``             columns from the first ``VDD`` strap, rows from y = 25 um
``VSS``             offset half a pitch in x and y, rows from y = 50 um
Feed                5 points on the strap under a 16 um pad
==================  ===================================================

The SRAM power is given in the table below. These are model estimates,
counted with all 40 SRAMs active, as in a march run.

=======================  ==========  ======  ==========
SRAM                     Each        Count   Total
=======================  ==========  ======  ==========
``fakeram_256x128``      3 mW        32      96 mW
``fakeram7_64x256``      4 mW        8       32 mW
All                                  40      128 mW
=======================  ==========  ======  ==========

The logic power comes from the activity of the sustained workload run, and is
added to the power figures of the release. The static drop is 0.56% in the
bank and 1.81% at the top, banks included (closure run, b17 and t24). From
release 1.2 the bank's SRAM and register clocks are gated (specification,
section 21): the bank takes 25.5 mW on its workload run in place of
38.2 mW, and the top 229.9 mW with the banks counted, with a static drop of
0.32% in the bank and 1.23% at the top (runs b5 and t3).

9 Memory test over the ring
===========================

The chip's ring master starts the memory test and reads its result through the
register ring, on ``ring_clk``. The ring carries one byte a cycle on
``ring_in_data`` and ``ring_out_data``, and a frame is 6 bytes with the frame
bit high on byte 0. The block's node forwards every byte with a latency of 2
ring cycles and takes a request whose ``hop`` field is 0. The frame format,
the registers and the handshake into the core are given in sections 6 and 7
of the Stonefish-BTB interface specification. A march run of all 40 SRAMs
takes the steps in the table below.

======  =========================================================================
Step    Frame and result
======  =========================================================================
1       Write 1 to COMMAND (0x01). The run starts when byte 2 of the frame
        arrives.
2       Read STATUS (0x02) until ``busy`` is 0. ``done`` is 1 for a completed
        run, and ``aborted`` is 1 if a core reset ended it.
3       ``fail`` in STATUS is 1 if any SRAM failed, and ``first_bank`` and
        ``first_sram`` name the first failure.
4       Read FAIL_LOW (0x03) and FAIL_HIGH (0x04). Bit 5 *b* + *s* of the
        40-bit mask is SRAM *s* of bank *b* (0 to 3 the L2 ways, 4 the L1).
======  =========================================================================

A run must be read back within 15,000 core cycles of its start. The
specification derives about 3,220 core cycles with this node alone on the
ring, and each further node adds 2 ring cycles to every trip of a frame. The
simulated run took 2,986 core cycles from the first command to the last
read, in RTL and on the final netlists (closure run, t24). While a run lasts, lookups are
answered with no hit and updates wait, and the SRAMs are cleared at its end,
so the block predicts again only as it retrains. A write of 2 to COMMAND takes
a status snapshot with the update drop count instead.

10 SRAM models
==============

The SRAMs are the kit's ``fakeram_256x128`` and ``fakeram7_64x256``. They come
as a LEF and a typical Liberty only. Their cell delays take a 10% derate,
early and late, at every corner in every mode, so every figure that rests on
an SRAM path (the SRAM read and write slack, flat timing and the banks'
Liberty views) is an estimate. Their GDS cells are
empty, as the kit ships no layout for them, so the merged GDS holds each SRAM
as an empty cell of its macro's name, which the chip must fill with the
memory's own layout before DRC and LVS. Their simulation models are behavioural
(``sim/``), and their power is a model estimate (section 8).

11 Not checked
==============

The items below were not checked for the hand-off.

- The top's LEF and Liberty views are read by no check, and the arcs of
  neither level's Liberty were compared with flat timing.
- ``make views-check`` compares the hand-off SDC with the mode's constraints
  as the flow reads them, not with the sign-off run's own figures, and runs
  at SS and FF only.
- The three SPEF files of a level come from one extraction, so no RC corner
  was analysed.
- No SDF is written, and the netlist simulations of scan and the memory test
  are zero-delay.
- The port budget check runs in ``func`` at SS only.
- Crosstalk, electromigration, dynamic drop and metal fill were not
  analysed.
- DRC and LVS of the merged GDS ran with the SRAM cells empty.
