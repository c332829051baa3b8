==================================
Stonefish-BTB integration notes
==================================

1 Block
=======

Stonefish-BTB is the branch target buffer of one core's front end. Each core
carries one instance of ``stonefish_btb``, so the die holds 96. An instance
contains eight placed copies of the hardened partition ``btb_bank`` and 40
SRAMs. Its outline is about 344 x 413 um as recomputed from the first
synthesis, and the final figure comes from the routed database. The function,
sizes and floorplan are given in the Stonefish-BTB specification, and every
port and field in the Stonefish-BTB interface specification.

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
The pin order is delivered with the views.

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

5 Scan
======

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
off during shift.

6 Hand-off views
================

The make flow builds the views in the table below from the routed databases.
The partition's views are needed only for hierarchical timing. Flat timing
with the routed netlists and SPEF of both levels is the reference.

=========  ======================================================================
View       Content
=========  ======================================================================
GDS        merged layout of the top with the eight banks (``make gds``); the
           SRAM cells are empty, as the kit ships no layout for them
LEF        abstract of ``btb_bank``, every layer it uses blocked but its pins
Liberty    timing views of ``btb_bank`` at SS, TT and FF, one corner a file,
           each written in a session of its own, and the budget copy of the
           SS view that the top's layout reads (section 7)
Pin order  ``doc/btb_bank_pins.txt``, written from the routed bank
Netlist    routed Verilog netlists of both levels (``final.v``)
SPEF       parasitics of both levels (``final.spef``); the kit has one set of
           extraction rules, so one file serves every corner
SDC        constraints of both levels in modes ``func``, ``mbist`` and
           ``scan_shift``
=========  ======================================================================

No LEF or Liberty of the top level is built.

The hand-off also contains the partition budgets, the flat timing reports and
the memory test simulation record.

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
the routed top of run t20 delivered at the bank's first cells at SS, with a
margin of 20 ps, rounded up to 10 ps. The clock pin is left to the clock
tree and has no edge budget.

.. Written by scripts/budget_files.py from constraints/btb_bank/budgets.csv

======================  ===========  ======================================  ========
Ports                   Direction    Outside                                 Edge
======================  ===========  ======================================  ========
``lookup_va``           in           630 ps                                  200 ps
``lookup_valid``        in           570 ps                                  140 ps
``lookup_offset``       in           640 ps                                  160 ps
``update_valid``        in           610 ps                                  130 ps
``update_set``          in           670 ps                                  160 ps
``update_l1_tag``       in           650 ps                                  140 ps
``update_l2_tag``       in           660 ps                                  170 ps
``update_offset``       in           620 ps                                  130 ps
``update_kind``         in           620 ps                                  120 ps
``update_taken``        in           620 ps                                  130 ps
``update_region``       in           650 ps                                  130 ps
``update_target``       in           670 ps                                  150 ps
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
``bist_active``         in           600 ps                                  130 ps
``bist_write``          in           610 ps                                  130 ps
``bist_read``           in           610 ps                                  100 ps
``bist_address``        in           630 ps                                  150 ps
``bist_data``           in           660 ps                                  150 ps
``bist_expect``         in           620 ps                                  120 ps
``bist_clear``          in           600 ps                                  150 ps
``bist_fail``           out          580 ps
``rst_n``               in           490 ps                                  140 ps
``scan_en``             in           64.1% of the period (610 ps in func)    170 ps
``test_mode``           in           64.1% of the period (610 ps in func)    150 ps
``scan_in``             in           64.1% of the period (610 ps in func)    140 ps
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
the bank's spare slack. Sign-off, flat timing and the hand-off use the
measured views.

``make checks-budgets`` runs the checks in the table below, one session
each, on the flat routed design (every pin of every copy) or on the routed
bank alone, and fails if any of them fails. The flat session in func at SS
writes the table ``doc/btb_bank_budgets.txt`` (generated by
``scripts/port_budgets.tcl``), and the other sessions write tables of their
own in the build folder.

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
==========  ============  ======  ===============================================

The flat checks take each bank pin at the bank's first or last cell on its
net, so the short wire inside the bank counts as outside. The top's side is
shown by budgets, edges and hold, the bank's side by budgets (its limit) and
bank.

8 Power for IR analysis
=======================

The static drop limit of 3% per rail is shared as 1% in each bank and 2% at
the top. The chip grid must therefore keep its own drop at the block's bumps
out of this budget. The analysis uses bumps on M9 at a 50 um pitch on each
rail, each fed as points on the straps under a 16 um pad, and the SRAM power in
the table below. These are model estimates, counted with all 40 SRAMs active,
as in a march run.

=======================  ==========  ======  ==========
SRAM                     Each        Count   Total
=======================  ==========  ======  ==========
``fakeram_256x128``      3 mW        32      96 mW
``fakeram7_64x256``      4 mW        8       32 mW
All                                  40      128 mW
=======================  ==========  ======  ==========

The logic power comes from the activity of the sustained workload run, and is
added to the power figures of the release.
