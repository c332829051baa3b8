==================================
Stonefish-BTB specification
==================================

1 Design
========

Stonefish-BTB is the banked branch target buffer of the core's decoupled front
end. It predicts one fetch block per cycle at 1.05 GHz in ASAP7 and writes each
prediction into a 24-entry fetch-target queue (FTQ), from which instruction
fetch takes them. Every core of the die carries one instance.

The design has two levels. The top level ``stonefish_btb`` holds the spine
logic: the fetch-address register F0, the micro-BTB, the override and
next-index select, the FTQ, the update control, the fill-bus pipeline, the
memory test controller and the register ring node. The hardened partition
``btb_bank`` is built once and placed eight times (``u_bank0`` to ``u_bank7``)
in four mirrored pairs on either side of the spine. Each bank holds the first
level (L1) and second level (L2) of the buffer for the fetch blocks that map to
it, with its tag compare, first-taken search, target formation, replacement
state and update engine.

A lookup that hits in the micro-BTB redirects F0 in the same cycle, so a taken
branch held there costs no bubble. The L1 and L2 results of the bank arrive
five and six cycles after F0 and can override the earlier prediction. Updates
from the branch unit are written into idle banks and never stall lookups.
From release 1.1 a ring register can switch the micro-BTB's predictions off,
so that the front end runs on L1 and L2 alone (section 20).

2 Sizes
=======

The bank count ``NUM_BANKS`` (package ``btb_pkg``) is the sizing parameter.
It is 8 as planned, and 4 is accepted, which halves the capacity and keeps the
throughput. The count is set from the first synthesis to come nearest 260,000
placed cells and 40 SRAMs, and no logic is added or removed to reach a count.
The planned sizes are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Level
     - Instances
     - Cells (estimate)
     - SRAMs per instance
   * - ``btb_bank``
     - 8
     - 28,000
     - one ``fakeram7_64x256`` (L1), four ``fakeram_256x128`` (L2)
   * - ``stonefish_btb`` (own logic)
     - 1
     - 33,000
     - none
   * - Total
     -
     - 257,000
     - 40

The first synthesis of the bank gave 12,818 cells and 2,866 registers, well
below the estimate. The latest synthesis gives 13,467 cells and 3,022 registers
for the bank and 37,721 cells and 10,367 registers for the top's own logic, so
eight banks and the top come to about 145,000 cells. ``NUM_BANKS`` stays at 8,
the top of its range, and nothing is added to reach a count. The capacities
that follow from these sizes are listed in the next table.

============================  =====================================
Structure                     Capacity
============================  =====================================
Micro-BTB                     16 entries, one taken branch each
L1, per bank                  64 sets x 2 ways, 4 slots per entry
L2, per bank                  256 sets x 4 ways, 4 slots per entry
L1, all banks                 1,024 entries, 4,096 branch slots
L2, all banks                 8,192 entries, 32,768 branch slots
FTQ                           24 entries
============================  =====================================

3 Address and entry formats
===========================

3.1 Address fields
------------------

Virtual addresses are 48 bits and instructions are 4 bytes. A fetch block is
an aligned 32-byte block of eight instructions. The address fields are given in
the table below for both accepted bank counts.

=====================  ======================  ======================
Field                  ``NUM_BANKS`` = 8       ``NUM_BANKS`` = 4
=====================  ======================  ======================
Fetch offset           VA[4:2]                 VA[4:2]
Block address          VA[47:5]                VA[47:5]
Bank                   VA[7:5]                 VA[6:5]
L1 set                 VA[13:8]                VA[12:7]
L2 set                 VA[15:8]                VA[14:7]
L1 tag source          VA[47:14]               VA[47:13]
L2 tag source          VA[47:16]               VA[47:15]
Region                 VA[47:20]               VA[47:20]
Slot target            VA[19:2]                VA[19:2]
=====================  ======================  ======================

Each tag is 19 bits. Bit *i* of the tag source range, counted from its least
significant bit, is XORed into tag bit *i* mod 19 (functions ``l1_tag`` and
``l2_tag`` in ``btb_pkg``).

3.2 Entry and slot
------------------

An L1 or L2 entry is 128 bits. It holds a valid bit, the tag and four branch
slots, laid out as in the table below.

============  ======  ==========  ==============================================
Field         Bits    Position    Meaning
============  ======  ==========  ==============================================
``slot[3]``   27      [127:101]   fourth slot
``slot[2]``   27      [100:74]    third slot
``slot[1]``   27      [73:47]     second slot
``slot[0]``   27      [46:20]     first slot
``tag``       19      [19:1]      folded tag of the block
``valid``     1       [0]         entry holds a block
============  ======  ==========  ==============================================

Each slot is 27 bits, with the fields listed in the next table (positions
within the slot).

============  ======  ==========  ==============================================
Field         Bits    Position    Meaning
============  ======  ==========  ==============================================
``target``    18      [26:9]      target VA[19:2]
``region``    2       [8:7]       target region code
``bias``      2       [6:5]       saturating direction counter
``kind``      2       [4:3]       branch kind
``offset``    3       [2:0]       instruction offset of the branch in its block
============  ======  ==========  ==============================================

The encodings of the kind and region fields are given in the table below.

======  ==================  ===================================================
Code    Kind                Region
======  ==================  ===================================================
0       EMPTY (no branch)   SAME: target region equals the fetch region
1       COND                NEXT: target region is the fetch region plus one
2       DIRECT              PREV: target region is the fetch region minus one
3       INDIRECT            FAR: outside these, full target in the micro-BTB
======  ==================  ===================================================

A COND branch is predicted taken when ``bias[1]`` is set. DIRECT (jump or call)
and INDIRECT (return or indirect, with the last target seen) are always taken.
The slots of an entry are kept sorted by offset with the non-empty slots
first, and EMPTY slots come last.

The L1 word of a set holds way *w* in bits [128 *w* + 127 : 128 *w*] of the
256-bit word. L2 way *w* of a set is word ``set`` of L2 SRAM *w*.

3.3 Micro-BTB entry
-------------------

A micro-BTB entry has 96 flops: a valid bit, the block address VA[47:5]
(43 bits), the branch offset (3 bits), its kind (2 bits), a FAR flag and the
full target VA[47:2] (46 bits).

4 Lookup pipeline
=================

F0 sits at the centre of the spine. The table below gives each clock edge of a
lookup of block A, counted from the edge that loads A into F0. Latency is
counted to the farthest pair, without bank conflict.

======  ======  ==============================================================
Edge    Where   What is registered
======  ======  ==============================================================
0       top     F0 and its broadcast copy hold A. The micro-BTB compares A in
                the same cycle and selects the next value of F0.
1       bank    Lookup input register, after one cycle of spine wire.
2       bank    SRAM read of the L1 word and all four L2 ways. The address
                passes the update and BIST multiplexers.
3       bank    Per-way tag compare and first-taken search, straight from the
                SRAM outputs.
4       top     L1 result, formed in the bank from the edge-3 registers and
                carried on the spine. The bank registers the L2 way select.
5       top     L1 override decision. FTQ entry allocated with the L1
                result. L2 result registered at the top.
6       top     L2 override decision. FTQ entry updated with the L2 result,
                which makes it visible to fetch.
======  ======  ==============================================================

The first-taken search considers the non-empty slots of the hit way whose
offset is at or after the fetch offset, and picks the lowest offset that is
taken. The target of that slot is formed as {region + delta, ``target``,
2'b00}, with delta 0, +1 or -1 for SAME, NEXT and PREV. A FAR slot forms its
target with the fetch region, as SAME does, and the override does not use it.
With a hit and no taken slot, the target and slot fields are zero. A lookup hit
touches the replacement state of the hit way. Every lookup that F0 sends
reaches its bank, also one that a kill at the same edge makes void. Such a
lookup reads the SRAMs, delays updates and touches the replacement state on a
hit, and allocates nothing.

Each result carries the hit, the way, the first taken slot with its formed
target, and the raw fields of all four slots of the hit way, so that a later
direction override can redirect to any slot. Each bank drives its result ports
only in the cycle in which it holds a valid result and forces them to zero
otherwise, so the eight returns merge in an OR tree along the spine, one level
per pair. L1 and L2 have separate result buses, because the L1 result of
block *n* + 1 and the L2 result of block *n* arrive in the same cycle.
A result carries no valid flag. The top's lookup pipeline knows the cycle of
every result and the bank it comes from, and a bank without a hit returns
zeros, so a flag per bank would add 16 spine-return wires that nothing
reads; the flags of the first design were removed at the closure review.

While the SRAMs are held by a memory test or the clear sweep (``bist_active``
high, as registered in the bank), every lookup is answered with hit 0 and
the SRAMs are not read for it. The front end then predicts from the micro-BTB
or sequentially at one block per cycle.

5 Micro-BTB
===========

The micro-BTB has 16 fully associative entries in flops and round-robin
replacement. The victim pointer resets to 0 and advances only on a write that
allocates an entry. An entry hits when it is valid, its block address equals the
block address in F0, and its branch offset is at or after the fetch offset in
F0. A block has at most one micro entry, because a write to a block that
already has one replaces it.

On a hit, F0's next value is the entry's target, and the block's prediction is
the entry's offset as end offset, taken. On a miss, F0's next value is the next
block at offset 0, and the prediction is end offset 7, not taken. The loop
from F0 through the 16 compares, the target select and the next-index select
back to F0 is one cycle by construction. The sequential address is computed
in parallel with the compare.

The next value of F0 is chosen by the fixed priority in the table below.
Every source except the last two enters from a register.

==========  ================================================================
Priority    Source of the next fetch address
==========  ================================================================
1           redirect from a resolve with ``mispredict`` set
2           commit of a direction override
3           L2 override
4           L1 override
5           micro-BTB hit
6           sequential, next block at offset 0
==========  ================================================================

6 Override rules
================

At the L1 step (edge 5) the top compares the L1 result with the block's
current prediction (end offset, taken, next address). At the L2 step (edge 6)
it compares the L2 result with the prediction as it stands after the L1 step.
A level with hit 0 has no opinion. The prediction of a level that hit is
derived as follows.

* A taken slot with region SAME, NEXT or PREV gives end offset = slot offset
  and next address = the formed target.
* A taken FAR slot keeps the micro-BTB's target when the micro-BTB hit on that
  offset. Otherwise it gives the fall-through (end offset 7, not taken, next
  block), and the branch unit corrects the branch.
* No taken slot gives end offset 7, not taken, next block.

A level that hit always supplies the entry's fields (taken, end offset, target,
kind and FAR flag), so ``source`` names the highest level that hit. Only a
difference in taken, end offset, or target when taken counts as a change. When
the level's prediction differs from the current one, the FTQ entry takes it,
every younger lookup in flight is killed, and F0 restarts at the corrected next
address. F0 restarts at edge 6 after an L1 override and at edge 7 after an L2
override, and the younger lookups are killed at that edge, so they cost 5 and 6
cycles. An L2 override of block *n* cancels the L1 step of block *n* + 1 in the
same cycle. Because allocation happens at the L1 step, L1 and L2 overrides
never remove an allocated FTQ entry.

A direction override from the direction predictor applies to an entry that is
already visible. Its rules are given in the Stonefish-BTB interface
specification, section 5.3.

7 Fetch-target queue
====================

The FTQ has 24 entries in flops, used as a circular queue. It has two write
ports, allocation at the L1 step and update at the L2 step, and a registered
read port. An entry is visible to fetch only after its L2 step. The output
register is loaded with the oldest visible entry that fetch has not taken, and
entries are offered in allocation order. An entry whose L2 step is at edge 6
is in the output register from edge 7 and can be taken at edge 8 at the
earliest.

F0 is loaded with a new lookup at an edge only when the entries between the
read and allocation pointers, the entry in the output register, the lookup in
F0 and the four lookup stages number fewer than 24 in the cycle that the edge
ends, lookups killed at that edge included. Otherwise F0 takes its next
address without a lookup and sends it at the first edge that allows. A restart
by an L1, L2 or direction override waits in the same way, and only a redirect
always issues. The FTQ fills all 24 entries and never overflows. With fetch
always ready the queue sustains one block per cycle.

Each entry keeps the start VA[47:2], the end offset, the taken flag, the kind
and FAR flag of the taken branch, the source, the next address, the offset,
kind, region and low target of its four slots as last predicted, the
metadata, and a live bit. The live bit is set at the L2 step and cleared at
allocation and by every removal, so an entry is live when it has been
reported and not removed. Whether fetch has taken an entry follows from the
pointers. An entry keeps its fields and live bit after fetch takes it, until
it is reallocated, so that a late direction override can still correct it.
The micro-BTB target travels with the lookup to the L2 step, where the FAR
rule uses it, and is not kept in the entry.

8 Updates
=========

8.1 Training from resolves
--------------------------

Every resolve trains the bank selected by its ``pc[7:5]`` through the update
control. The command carries the L2 set, both tags, the branch offset, the
kind, the resolved direction, the region code of the target relative to the
region of ``pc``, and the low target bits. A resolve of kind EMPTY removes the
slot at that offset. The update control also writes the micro-BTB according to
the table below.

=================================================  ==========================
Resolve                                            Micro-BTB action
=================================================  ==========================
taken, ``meta.micro_hit`` = 0                      write
taken, ``mispredict`` = 1                          write
taken, target region FAR                           write
not taken, ``mispredict`` = 1, ``micro_hit`` = 1   invalidate that entry
any other                                          none
=================================================  ==========================

A write replaces the block's own entry if it has one, and otherwise the
round-robin victim. An entry that a pending write of another block replaces no
longer counts as its old block's entry. A write is matched against the entries
in one cycle and written in the next, and a second write to the block of a
pending write goes to the same entry. An invalidate clears the entry named by
``meta.micro_index``, and only if that entry still holds the resolve's block.

8.2 Read-merge-write
--------------------

Each bank has an update queue of four commands. A command that arrives while
the queue is full is dropped, ``update_drop`` pulses for one cycle, and the
top counts the drop in a 16-bit saturating counter that is readable over the
ring.

One read-merge-write is in flight in each bank. It reads the L1 word and all
four L2 ways of the set in a cycle without a lookup, merges, and writes the L1
word and one L2 way in a later cycle without a lookup, each only where the
merge rules below give a write. Section 8.3 gives the cycles. A lookup always
wins the SRAMs. Updates wait while ``bist_active`` is high. A
read-merge-write whose read took place before ``bist_active`` rose is
restarted from its read after ``bist_active`` falls, so no stale word is
written back.

The merge rules are applied at each level separately, as given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Action
   * - valid way with matching tag, slot with the same offset, kind EMPTY
     - remove the slot, later slots move up, and the last slot becomes all
       zero
   * - valid way with matching tag, slot with the same offset, other kind
     - for a COND resolve the bias moves one step toward the resolved
       direction, saturating at 0 and 3, and for DIRECT or INDIRECT it is set
       to 3. When taken, kind, region and target are replaced. The slot is
       written even when it does not change.
   * - valid way with matching tag, no slot with that offset, taken
     - insert the slot in offset order. With four slots full, the four
       lowest offsets are kept and the new slot may fall out. The entry is
       written even when the new slot falls out.
   * - no matching way, taken, kind not EMPTY
     - allocate the victim way with valid 1, the tag and the new slot alone
   * - no matching slot, and not taken or kind EMPTY
     - no write

A new slot gets bias 2 (weakly taken) for COND and 3 for DIRECT and INDIRECT.

8.3 SRAM cycles
---------------

An SRAM of the bank is enabled only in the cycles given in this section. In
every other cycle, and in every cycle with ``scan_en`` high, all five SRAMs
are disabled and their outputs hold. Edge *e* is the clock edge at which the
SRAMs take a command. The owner of the SRAMs at edge *e* follows from the
bank inputs sampled at edge *e* - 1, and the first row of the table below that
applies gives the accesses.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Inputs sampled at edge *e* - 1
     - Accesses at edge *e*
   * - ``rst_n`` low
     - none
   * - ``bist_active`` high
     - for ``bist_write`` or ``bist_read``, all four L2 SRAMs at
       ``bist_address``, and the L1 SRAM as well when ``bist_address`` is
       below 64, written with ``bist_data`` in every bit for ``bist_write``.
       None otherwise.
   * - ``lookup_valid`` high
     - read of the L1 SRAM and all four L2 SRAMs at the lookup's set
   * - neither
     - the read or write of the update engine that is due at edge *e*, if
       any

The update engine serves the command at the head of its queue. The command
reads at the first edge *R* at which the engine owns the SRAMs, from the L1
SRAM and all four L2 SRAMs at its set. Its write is due from edge *R* + 4 and
takes place at the first edge *W* at or after *R* + 4 at which the engine owns
the SRAMs. The write enables the L1 SRAM only when the merge gives a write at
L1, and the L2 SRAM of the chosen way only when it gives one at L2. A command
without a write at either level ends at edge *R* + 4, also when a lookup takes
the SRAMs there. The command leaves the queue at the edge of its write or its
end, and the next command can read from the edge after it.

If ``bist_active`` is sampled high at any edge from *R* to the edge before the
write or end, the command goes back to its read, which takes place at the
next edge at which the engine owns the SRAMs. A bank reset empties the queue
and stops the engine, but the accesses of the first edge at which ``rst_n`` is
sampled low still take place, because their owner was decided at the edge
before.

9 Replacement
=============

Replacement state is held in flops in each bank: one LRU bit for each L1 set
and three tree-PLRU bits for each L2 set, all reset to 0. The victim is the
first invalid way, and otherwise the way that the state names. A lookup hit
touches the hit way at edge 5 of the lookup (section 4), and a write touches
the written way at the edge after the write. The state encoding is given in
the table below.

=========  =================  ===============================================
Level      Bits               Meaning
=========  =================  ===============================================
L1         ``lru``            names the victim way. A touch of way *w* sets
                              it to 1 - *w*.
L2         ``plru[0]``        0: victim in ways 0 and 1, 1: in ways 2 and 3
L2         ``plru[1]``        victim within ways 0 and 1 (0: way 0, 1: way 1)
L2         ``plru[2]``        victim within ways 2 and 3 (0: way 2, 1: way 3)
=========  =================  ===============================================

A touch of an L2 way sets the bits on its path to point away from it.

10 Memory test
==============

10.1 March C- and clear sweep
-----------------------------

The memory test controller ``mbist_ctrl`` tests all 40 SRAMs in parallel with
March C-. It drives the ``bist_*`` command to all eight banks as a broadcast.
Each bank registers the command next to its SRAMs, compares every bit of the
read word with the expected value, and keeps one sticky fail flag for each
SRAM. The elements of the test are listed in the table below, over addresses
0 to 255. An L1 SRAM takes part only at addresses below 64.

=========  ==========  =============  ======================
Element    Order       Operations     Cycles
=========  ==========  =============  ======================
M0         up          w0             256
M1         up          r0, w1         512
M2         up          r1, w0         512
M3         down        r0, w1         512
M4         down        r1, w0         512
M5         up          r0             256
Total                  10 per word    2,560
=========  ==========  =============  ======================

The SRAM contents are undefined at power-up and after a test. After every core
reset, and at the end of every march run, the clear sweep writes zero to every
word of all 40 SRAMs in parallel (256 cycles). ``bist_active`` resets to 1, so
no lookup reads an SRAM before it has been cleared.

10.2 Fail mask
--------------

Bit (5 *b* + *s*) of the 40-bit fail mask is the fail flag of SRAM *s* of bank
*b*, where *s* 0 to 3 are L2 ways 0 to 3 and *s* 4 is the L1 SRAM. The first
failing bank and SRAM are captured when the first flag rises, and the lowest
mask index is taken on a tie. The ring reads the mask and the first failure
through the registers of the Stonefish-BTB interface specification, section
6.3.

10.3 Run time
-------------

A march run started and read back over the ring must finish within 15,000 core
cycles. The time of one run with this node as the only node on the ring is
derived in the table below. A ring cycle is 4.0 / 0.952 = 4.2 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Ring cycles
     - Core cycles
   * - COMMAND frame bytes 0 to 2 in, request registered
     - 4
     - 17
   * - request synchronized into the core
     -
     - 3
   * - clear sweep after reset, if the run starts straight after a core reset
     -
     - 258
   * - command taken, fail flags cleared
     -
     - 3
   * - March C-
     -
     - 2,560
   * - clear sweep at the end of the run, which also covers the bank compare
       latency, with the acknowledge rising on its last write
     -
     - 256
   * - acknowledge synchronized into the ring, results taken
     - 3
     - 13
   * - wait for the next STATUS poll
     - 6
     - 25
   * - STATUS, FAIL_LOW and FAIL_HIGH read back, 3 frames
     - 20
     - 84
   * - Total
     - 33
     - 3,219

The run takes about 3,220 core cycles, about a fifth of the 15,000 allowed. Each
further node on the ring adds 2 ring cycles (8.4 core cycles) to every trip
of a frame, so the margin covers several hundred nodes.

11 Clocks
=========

The design has two clocks. Their names are fixed, because the locked limits
use them. The periods in each mode are given in the table below.

=============  ============  ==========================  ==========  ============
Clock          Port          ``func``                    ``mbist``   ``scan_shift``
=============  ============  ==========================  ==========  ============
``clk``        ``clk``       0.952 ns (1.05 GHz)         0.952 ns    10 ns
``ring_clk``   ``ring_clk``  4.0 ns (250 MHz)            4.0 ns      10 ns
=============  ============  ==========================  ==========  ============

``ring_clk`` is asynchronous to ``clk``. Uncertainty is 30 ps for setup and
8 ps for hold in every mode. The signals that cross between the domains are
listed in the table below. Each level passes a two-stage synchronizer
(``sync_cell``) and is used only from its output. The command and status
fields need no synchronizer, because they are held stable while they are
read.

.. list-table::
   :header-rows: 1
   :widths: 24 14 26 36

   * - Signal
     - Direction
     - Synchronizer
     - Use
   * - ``ring_request``
     - ring to core
     - ``u_request_sync`` in ``mbist_ctrl``
     - request level of the memory test handshake
   * - ``ring_command``
     - ring to core
     - none
     - held while the request is high, read after the synchronized request
   * - ``core_ack``
     - core to ring
     - ``u_ack_sync`` in ``ring_node``
     - acknowledge level of the memory test handshake
   * - ``status_*``
     - core to ring
     - none
     - held while the acknowledge is high, read after the synchronized
       acknowledge
   * - ``micro_disable`` (CONTROL bit 0, from release 1.1)
     - ring to core
     - ``u_micro_disable_sync`` at the top
     - micro-BTB disable level (section 20.2)

The paths between the clocks are bounded to one core period (952 ps), and
the resets to one period of their own clock.

12 Resets
=========

Flops that are reset use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``ring_rst_n`` are asynchronous active-low
inputs, and each passes a two-stage synchronizer in its own domain.
``test_mode`` selects the raw reset instead, so that in test mode a domain is
in reset at every edge that samples its reset low, and its ports accept
transfers sampled at the first edge that samples it high and later. The top
registers the synchronized core reset once more for the banks, so the bank
reset ends one cycle later than the top's, which is not visible at the ports.
The bank therefore needs no bypass of its own, and its ``test_mode`` port is
read by no bank logic. The port stays, so that the bank's test interface is
that of any hardened block, its sign-off holds the pin in every mode, and a
later bank clock gate or reset bypass needs no new port on the eight copies.
Both resets may be asserted and released in any order. Their lengths and
effects are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Removes lookups, FTQ entries, micro-BTB entries, update queues,
       replacement state and fill-bus valids, clears the drop counter, and
       aborts a march run. The clear sweep follows. The ring keeps its
       registers, and a request that the ring holds outstanding is answered
       with status aborted when the clear sweep has ended. No core port
       accepts a transfer and no core output is valid during the reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Returns the ring registers to their reset values. A frame in flight is
       lost and the request falls. A run in progress in the core completes
       but is not reported. From release 1.1 CONTROL returns to 0, which
       turns the micro-BTB back on, empty (section 20.5). Core traffic is
       otherwise unaffected.

The minimum lengths cover the phase of the asynchronous edge, the two
synchronizer stages and, for the core, the extra bank stage, and still leave
every flop of the domain at least three clock edges in reset. They also clear
the handshake between the domains. A ring reset holds the request low for at
least 16 ns, and a core reset holds the acknowledge low until the clear sweep
after it has ended, so each side always sees the other's level fall.

If a reset is first sampled high at edge *E* of its clock, the ports of that
domain accept transfers sampled at edge *E* + 2 and later. The first cycle
after reset is the cycle that ends at edge *E* + 2. After a core reset F0
stays idle, with no lookups, until the first resolve with ``mispredict`` set.

13 Modes
========

The design has three timing modes. Each holds the test inputs by case
analysis as listed in the table below.

==============  ===========  =============  ======================================
Mode            ``scan_en``  ``test_mode``  ``bist_active``
==============  ===========  =============  ======================================
``func``        0            0              0
``mbist``       0            0              free, so the BIST paths to the SRAM
                                            pins are timed at speed
``scan_shift``  1            1              free
==============  ===========  =============  ======================================

``bist_active`` is driven to every bank by one register in ``mbist_ctrl``.
Holding ``scan_en`` and ``test_mode`` at 0 in ``mbist`` keeps the reset
synchronizers in the timed path. During shift the SRAM enables are held off.

14 Scan
=======

Scan chains hold at most 300 flops each, and never cross a level or a clock
domain. Flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement. The scan ports stand in the RTL
with their outputs tied low. The chain counts were fixed at the first
synthesis and are given in the table below.

=========================  ========================  =======  ===========  ===========
Chains                     Package constant          Count    Flops at     Flops at
                                                              most         synthesis
=========================  ========================  =======  ===========  ===========
``btb_bank``, per bank     ``BANK_SCAN_CHAINS``      12       3,600        3,022
``stonefish_btb``, own     ``TOP_SCAN_CHAINS``       36       10,800       10,367
All, one top port pair     ``SCAN_CHAINS``           132      39,600       34,543
each
=========================  ========================  =======  ===========  ===========

The bank chains hold about 252 flops each. Top chain 0 holds the flops of
the ring domain (125 in release 1.0, 127 from release 1.1), and chains 1 to
35 hold about 292 flops each, so the top can gain only about 250 flops
before ``TOP_SCAN_CHAINS`` must rise. The synchronizer stages stay plain
flops outside the chains, so that no chain ends on a first stage.

Bits [35:0] of the top's ``scan_in`` and ``scan_out`` are the top's own
chains, and bank *b* has bits [36 + 12 *b* + 11 : 36 + 12 *b*]. Chain 0 holds
the ring-domain flops and shifts on ``ring_clk``, and every other chain shifts
on ``clk``. A load of a
300-flop chain at 10 ns takes 3 us.

15 Floorplan
============

15.1 Bank
---------

The five SRAMs of a bank stand side by side in one row that starts at the
bank's outer edge and runs toward the spine. From the outer edge the L2 ways
come first in orientations MY, R0, MY, R0, and then the L1 SRAM in MY. The
kit's SRAMs have all pins on one edge, so each pair of L2 ways faces a shared
channel, ways 1 and 2 stand back to back, and the L1 SRAM faces the main
logic. The channels hold the pins, hold buffers, BIST multiplexers and per-way
compare logic, and are 5 to 12 um wide. The row length is

  4 x 16.72 + 33.25 + 2 x 5 = 110.1 um,

with 84 um height set by the L2 macros (L1 is 46.8 um tall). The bank size
follows from the area at 62% utilization, with a mean cell area of 0.15 um2
as an estimate:

  macros  4 x 16.72 x 84 + 33.25 x 46.8 = 5,618 + 1,556 = 7,174 um2

  cells   28,000 x 0.15 = 4,200 um2

  core    (7,174 + 4,200) / 0.62 = 18,345 um2

With the bank height set to 110 um, the width is 18,345 / 110 = 167 um, so
the bank is about 167 x 110 um. The row takes 110 um of the width and 84 um of
the height. The logic stands in the remaining 57 um toward the spine and in a
26 um band beside the row. Narrow results flow to the spine-side edge, where
all bank pins lie, so one pin order serves both orientations. Section 15.3
gives the outline fixed at RTL freeze.

15.2 Top
--------

The banks stand in two columns of four, the left column in R0 and the right in
MY, with a 50 um spine between the columns and 6 um plain channels between
the banks:

  width   2 x 167 + 50 = 384 um

  height  4 x 110 + 3 x 6 = 458 um

This early outline is about 384 x 458 um, 1.19 tall to 1 wide; the outline
fixed at RTL freeze is 353.048 x 424.08 um (section 15.3). The channels hold no
cells and carry the east and west ports across the columns on M2, M4 and M6.

The spine holds, from south to north: the resolve and fill-bus stage 1
registers, ``update_ctrl`` and ``mbist_ctrl``, the F0 cluster with the micro-
BTB at the vertical centre, ``override``, the FTQ and the fill-bus stage 2
registers. A port path is one register, its wire and at most one gate. The
top's own cells took 5,444 um2 at synthesis, 24% of the spine's 22,900 um2, so
the spine is sized by its tracks rather than its cells.

The first or last register of every north and south port stands within 150 um
of its pin, the wire that section 18 budgets for these ports. An east or west
port crosses a bank in its channel, so its register stands at the spine edge
beside the mouth of that channel. The east registers are held there in a port
band of 4 x 8 um (width by height), centred on the mouth and placed against
the 1 um bank halo. The distance limit is derived in the table below for the
fixed outline of 353.048 x 424.08 um, with banks of 151.524 x 101.52 um and
6 um channels. Distances are Manhattan, from the centre of the port pin to the
register's data pin.

=======================================================  ==========
Term                                                     Distance
=======================================================  ==========
Bank width, from the pin to the spine edge               151.524 um
Bank halo                                                1.0 um
Port band width                                          4.0 um
Pin spread, half the 6 um mouth less the 0.5 um margin   2.5 um
Half the port band height                                4.0 um
Allowance, one band width                                4.0 um
Limit                                                    167.0 um
=======================================================  ==========

The allowance is needed because the band guides global placement only, and
legalization and timing repair can move a register off it. Beside the
distance, the register must lie in a window that reaches 9 um into the spine
from its edge (halo, band width and allowance) and 8 um above and below the
centre line of its mouth (half the band height and the allowance). The limit
stays within the 167 um of wire that section 18 budgets for the east and west
port paths. The same rule holds, mirrored, at the west edge, but the west
ports are clocks, resets, scan and ring ports, none of which is measured.

The spine has about 3,200 vertical tracks, as derived in the table below.

==========  ========  ==========================
Layer       Pitch     Tracks across 50 um
==========  ========  ==========================
M3          36 nm     1,389
M5          48 nm     1,042
M7          64 nm     781
Total                 3,212
==========  ========  ==========================

The long buses take about 1,240 of them (39%): the fill bus 536, the lookup and
update broadcast about 150, the two result buses about 320, scan about 210 and
BIST about 20.

The pins are placed by edge as listed in the table below. Pin capacity counts
every second track of the pin layers.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 38

   * - Edge
     - Ports
     - Pins
     - Capacity
   * - north
     - ``ftq_*``, ``fill_out_*``
     - 610
     - spine edge on M5 and M7, about 910
   * - south
     - ``resolve_*``, ``fill_in_*``
     - 649
     - spine edge on M5 and M7, about 910
   * - east
     - ``dp_report``, ``dp_override``
     - 120
     - three channel mouths on M4 and M6, about 320
   * - west
     - ``ring_*``, scan, clocks, resets, ``scan_en``, ``test_mode``
     - 288
     - three channel mouths on M4 and M6, about 320

15.3 Outline at RTL freeze
--------------------------

The first synthesis gave 1,827 um2 of bank cells, for a core of
(7,174 + 1,827) / 0.62 = 14,518 um2 and a bank of about 147.0 x 98.7 um. Scan
insertion, the clock tree and repair then grew the bank's cells by about a
quarter (run b12: 1,913 to 2,378 um2), so the outline was sized for the
routed cells instead. At RTL freeze the routed bank holds about 2,360 um2 of
cells (62.0% of its outline in run b14), and at 62% the core is

  (7,174 + 2,360) / 0.62 = 15,377 um2.

The bank shape is set so that the top keeps 1.2 tall to 1 wide with the
50 um spine and the 6 um channels. With bank width *W* and height *H*:

  (4 *H* + 18) / (2 *W* + 50) = 1.2, so *H* = 0.6 *W* + 10.5

  *W* x *H* = 15,377 um2, so *W* = 151.5 um and *H* = 101.4 um

Snapped to whole rows (0.27 um) and sites (0.054 um), the outlines are fixed
as listed in the table below. The floorplan settings hold these figures and
no longer follow the synthesized area, so later growth shows as utilization,
which the layout check keeps within 3 points of 62%.

=================  =====================  ==========================  ============
Level              Outline                Made of                     Area
=================  =====================  ==========================  ============
``btb_bank``       151.524 x 101.52 um    2,806 sites, 376 rows       15,383 um2
``stonefish_btb``  353.048 x 424.08 um    2 x 151.524 + 50 wide,      149,720 um2
                                          3 x 107.52 + 101.52 tall
=================  =====================  ==========================  ============

The bank rows stand at a pitch of 107.52 um, the multiple of 0.192 um (the
grid that keeps the bank pins on the top's M4 and M6 tracks) nearest above
101.52 + 6 um, so the channels are exactly 6.0 um. The SRAM row has 7 um pin
channels in each pair of L2 ways and 1 um between backs:

  4 x 16.72 + 33.25 + 2 x 7 + 2 x 1 = 116.1 um

which leaves a logic strip of about 35 um toward the spine and a band of about
17 um along the row. The macros are centred in y on a 2.16 um grid. All
signal pins stand on the spine-side edge on M4 and M6 alternately. The
``result_l1_*`` pins are centred on the edge, because the L1 result path to the
top register at the spine centre is the tightest of the bank's ports. The
farthest pair is about 210 um from F0, and the east and west channels are
about 152 um long.

15.4 Routing layers
-------------------

Banks route on M1 to M6, the top routes up to M7, and M8 and M9 carry power
only.

16 Clocking
===========

``clk`` enters at the west edge in the middle channel. The top's registers
are clocked by a tree built from that pin, and the eight bank clock pins by a
second tree of their own from the same pin, whose root buffer stands at the
centre of the bank pins. Taken from the same point, the two trees differ only
in their own delays. A chain of buffers ahead of the register tree then sets
the bank pins ahead of the mean register arrival by the bank's own insertion
delay at SS, which the bank's timing views state (192 ps in the views of
commit 6d135ef). The registers on both sides of a bank port are then clocked
together, and the eight bank pins lie within 1 ps of each other.

Inside the bank, the SRAM clock pins are fed ahead of the registers in the same
way, by a tree of their own from the bank's clock pin. The aim is 40 ps, which
would cover 40 ps of the SRAMs' 50 ps input hold and give the read path 40 ps
against 40 ps taken from the SRAM input setup. The chain moves the registers
in steps of one buffer (about 40 ps at SS), and the nearest setting is about
21 ps ahead (21.1 ps at the tree step of run b14). The kit's hold-buffer cells
are freed for the remaining hold repair.
From release 1.2 each SRAM is clocked through a gate of its own, whose clock
pin takes the SRAM pin's place on this tree (section 21.3).

``ring_clk`` enters on the west edge and clocks only the ring node and the
ring side of the handshake.

17 Power grid and IR drop
=========================

Banks have M1 rails, doubled on M2 so that the strap vias land on M2 and not
beside the router's V1 cuts, and M5 and M6 straps at a 5.4 um pitch, with M5 straps at
a 2.16 um pitch over each SRAM's M4 supply pins. The bank's M6 straps are its
supply pins, and its well taps stand every 25 um.

The top has M1 rails doubled on M2, M5 straps in the spine, M6 straps over
the whole outline that the rails in the channels land on, and M7 straps at a
10.8 um pitch that join the banks' M6. M8 and M9 straps, 2 um wide, run over
the whole outline, with a strap of each rail every 12.5 um, VSS at
x = 5.0 + 12.5 *k* um and VDD at x = 8.6 + 12.5 *k* um.

Supply comes from bumps on M9 at a 50 um pitch on each rail. Each bump is
modelled as feed points on the straps under a 16 um pad, because M9 is thin
and a single source point a bump overstates the drop. A bump grid starting
25 um from the corner gives 7 x 8 = 56 bumps a rail on the 353 x 424 um
outline of section 15.3.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The shares are given in the table below, at 0.63 V.

======================  =======  ==========
Level                   Share    Drop
======================  =======  ==========
``btb_bank``            1%       6.3 mV
``stonefish_btb``       2%       12.6 mV
Sum                     3%       18.9 mV
======================  =======  ==========

IR analysis counts the SRAM power in the table below, as all 40 SRAMs run
together during a march run. The figures are model estimates.

===================  ======  ========  ========  =========  ============
SRAM                 Each    Per bank  In all    Power      Current at
                                                            0.63 V
===================  ======  ========  ========  =========  ============
``fakeram_256x128``  3 mW    4         32        96 mW      152 mA
``fakeram7_64x256``  4 mW    1         8         32 mW      51 mA
Total                                  40        128 mW     203 mA
===================  ======  ========  ========  =========  ============

The logic power is taken from the activity of the sustained workload run.

18 Timing budgets
=================

The long paths are budgeted in the table below for the slow corner (SS,
0.63 V, 100 C) with 5% derate. The available time is the 952 ps period less
30 ps of uncertainty, so 922 ps. Wire delay is taken as 0.9 ps per um for
buffered M4 to M7. The SRAM read is the model's 218 ps access time with a 10%
derate on the typical-only view (240 ps), so figures that contain it are
estimates. Port budgets count from the mean clock arrival at the level's
registers, so the registers' own insertion delay cancels and only their skew
from the mean counts.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Path
     - Wire
     - Estimate
     - Available
     - Slack
   * - micro-BTB loop, F0 to F0
     - local
     - 420 ps
     - 922 ps
     - 502 ps
   * - F0 copy to bank input register, farthest pair (230 um)
     - 207 ps
     - 320 ps
     - 922 ps
     - 602 ps
   * - SRAM read (240 ps) to per-way result register
     - local
     - 500 ps
     - 922 ps
     - 422 ps (30 ps required)
   * - L1 result to top register, farthest pair (230 um)
     - 207 ps
     - 610 ps
     - 922 ps
     - 312 ps
   * - fill-bus stage 1 to stage 2 (300 um)
     - 270 ps
     - 360 ps
     - 922 ps
     - 562 ps
   * - output register to north pin (150 um), 340 ps output delay
     - 135 ps
     - 250 + 340 ps
     - 922 ps
     - 332 ps
   * - ``dp_report`` register across a 167 um channel, 430 ps output delay
     - 150 ps
     - 230 + 430 ps
     - 922 ps
     - 262 ps
   * - south pin to ``resolve`` register (150 um), 520 ps input delay
     - 135 ps
     - 520 + 250 ps
     - 922 ps
     - 152 ps
   * - south pin to fill-bus stage 1 (150 um), 480 ps input delay
     - 135 ps
     - 480 + 250 ps
     - 922 ps
     - 192 ps
   * - north pin to FTQ output register (150 um) through the ``ftq_ready``
       select, 340 ps input delay
     - 135 ps
     - 340 + 310 ps
     - 922 ps
     - 272 ps
   * - east pin across a 167 um channel to ``dp_override`` register, 430 ps
       input delay
     - 150 ps
     - 430 + 230 ps
     - 922 ps
     - 262 ps
   * - west pin across 167 um to ring register, 1.6 ns input delay
     - 150 ps
     - 1,600 + 230 ps
     - 3,970 ps
     - 2,140 ps

The input port rows take the register, buffer and setup share of the matching
output rows (115 ps beside a 150 um wire, 80 ps beside a 167 um channel). The
``ftq_ready`` row adds 60 ps for its one gate level and its fanout to about 80
flops. The
L2 result leaves the bank from a register, so its path to the top is shorter
than the L1 row.

19 Targets
==========

The targets of the design are listed in the table below. They stand in the
locked sign-off limits, which the outline joins at RTL freeze, and no target
is relaxed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - Setup and hold in ``func``, ``mbist`` and ``scan_shift``
     - closed at SS and FF with 5% OCV
   * - SRAM read and write path slack in ``func``, with BIST and scan logic
     - at least 30 ps
   * - Throughput, figure ``predictions_per_kcycle`` of the workload run
     - 1,000 predictions per 1,000 cycles
   * - L1 result to the FTQ, farthest pair, no bank conflict
     - within 5 cycles of F0
   * - L2 result to the FTQ, farthest pair, no bank conflict
     - within 6 cycles of F0
   * - March C- of all 40 SRAMs over the ring, RTL and netlist simulation
     - passes within 15,000 core cycles, reports failing bank and SRAM
   * - Scan chains
     - at most 300 flops, each within one partition or the top
   * - Partition utilization
     - 62%
   * - Constraint set
     - one set holds in both mirrored orientations
   * - Plain channels between partitions
     - at most 10 um wide
   * - SLVT cells
     - at most 35% of cells
   * - Static IR drop
     - within 3% per rail (1% bank, 2% top)
   * - Port budgets
     - per partition from RTL freeze, and the top's budgets of the
       Stonefish-BTB integration notes, section 3
   * - Flat timing
     - across both levels with extracted parasitics

20 Micro-BTB disable
====================

Release 1.1 adds the ring register CONTROL. Its bit ``micro_disable``
switches off the micro-BTB's predictions, so that no fetch address is chosen
from the micro-BTB and predictions come from L1 and L2 only. The bank does
not change. In release 1.0 address 0x05 reads 0 and ignores writes.

20.1 Register
-------------

CONTROL is a read and write register at ring address 0x05 in ``ring_node``.
Bit 0 is ``micro_disable``, and bits [31:1] read 0 and ignore writes. A write
is decoded at byte 1 of its frame into the write-select flop
``control_write``, as a COMMAND write is into ``command_write``. The fields,
the reset and the timing of reads and writes are given in the Stonefish-BTB
interface specification, section 6.3.

CONTROL has no defined value before the first ring reset. Because it acts on
core traffic, the ring reset must be applied at power-up, as the core reset
is.

20.2 Crossing
-------------

``micro_disable`` is a level. It enters the core domain through one
``sync_cell`` (``u_micro_disable_sync`` at the top, clocked by ``clk``), and
the core uses only the synchronizer's output, called the core copy below.
The core copy takes a new value of CONTROL at the second ``clk`` edge after
the change, or at the third if the first stage goes metastable, as every
synchronizer does (the Stonefish-BTB interface specification, section 7).

The synchronizer has no reset, as no ``sync_cell`` has. It keeps sampling
through a core reset, which outlasts its two stages (section 12), so the core
copy equals CONTROL when the reset ends.

20.3 Gating
-----------

The gating acts on the inputs of two registers of ``micro_btb`` only, the
valid bits and the pending write enables, so the compare and hit path, which
is the critical path of the micro-BTB, is the same as in release 1.0. At
every ``clk`` edge at which the core copy is sampled 1, that is, at which it
was 1 in the cycle that the edge ends, two things happen:

* every valid bit is cleared, also that of an entry written at the same edge,
  so the clear wins over a write made in the same cycle
* a write matched at that edge is dropped and does not become pending.

Below, edge *n* is the ``clk`` edge that ends cycle *n*. A micro-BTB write of
section 8.1 is matched at the edge before the one at which it is made, which
for a resolve presented in cycle *t* is the edge ending cycle *t* + 3 (the
Stonefish-BTB interface specification, section 5.2). The write stands only if
the core copy is sampled 0 at both edges. Invalidates find no valid entry
while the micro-BTB is empty and have no effect.

A dropped write still takes the round-robin victim. A write matched while the
micro-BTB is empty and no write is pending misses, so it advances the victim
pointer by one whether it is dropped or not. The first entry after a clear is
therefore written at the pointer as the dropped writes left it.

20.4 Timing of a set and a clear
--------------------------------

The table below gives the edges of a set and of a clear of ``micro_disable``.
Edge *k* is the edge at which the core copy takes 1, and edge *c* the edge at
which it takes 0 again. F0's next value is chosen in the cycle that ends at
the edge which loads it (section 5).

.. list-table::
   :header-rows: 1
   :widths: 16 22 32 30

   * - Edge
     - Micro-BTB after the edge
     - Lookups
     - Micro-BTB writes
   * - *k*, core copy takes 1, sampled 0
     - entries as before
     - The block loaded into F0 at *k* is the last that can hit, and F0 can
       load its target at *k* + 1.
     - The write of a resolve in cycle *k* - 3 is made at *k* and is valid
       for one cycle.
   * - *k* + 1, first edge sampled 1
     - every valid bit cleared, empty
     - The block loaded into F0 at *k* + 1 is the first that cannot hit.
     - The writes of resolves in cycles *k* - 2 and *k* - 1 are dropped. The
       one matched at *k* + 1 still picks its entry by the rules of section
       8.1, against the entries as they stood before the clear, and advances
       the victim pointer only if it allocates.
   * - *k* + 2 and later, while sampled 1
     - empty
     - no hit
     - every write dropped, each advancing the victim pointer by one
   * - *c*, core copy takes 0, still sampled 1
     - empty
     - no hit
     - The write of a resolve in cycle *c* - 2 is dropped.
   * - *c* + 1, first edge sampled 0
     - empty
     - no hit
     - The write of a resolve in cycle *c* - 1 is matched and kept.
   * - *c* + 2
     - the first entry can be valid
     - The block loaded into F0 at *c* + 2 is the first that can hit, and F0
       can load its target at *c* + 3.
     - Writes stand as in release 1.0.

The micro-BTB therefore holds no valid entry after any edge from *k* + 1 to
*c* + 1, and after a clear it starts empty and fills from updates. Blocks
loaded into F0 at edges *k* + 1 to *c* + 1 carry ``meta.micro_hit`` = 0, and
none of them gets source 1 (micro-BTB).

A prediction made from the micro-BTB before the clear is kept. Each lookup
carries its micro-BTB result from F0 to its L1 and L2 steps, and the disable
touches neither the lookup pipeline nor the FTQ. A block that hit in cycle
*k* + 1 or earlier keeps that result through its L1 and L2 steps, with the
FAR rule of section 6, and its FTQ entry carries ``meta.micro_hit`` = 1. The
disable kills no lookup, removes no FTQ entry and starts no redirect.

20.5 Resets
-----------

The effect of each reset on CONTROL and the micro-BTB is given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect on CONTROL and the micro-BTB
   * - ``ring_rst_n`` alone
     - CONTROL returns to 0 with the other ring registers. The core copy
       falls as section 20.2 gives, at edge *c* of section 20.4, and the
       micro-BTB is turned back on, empty. With CONTROL at 1 in mid-traffic,
       the micro-BTB fills and predicts again from then on. Nothing else in
       the core changes.
   * - ``rst_n`` alone
     - CONTROL and the core copy are unchanged. The reset clears the valid
       bits, the pending write and the victim pointer, as in release 1.0.
       With CONTROL at 1 the micro-BTB stays empty after the reset and makes
       no prediction.
   * - both
     - CONTROL returns to 0, and the micro-BTB is empty after the core reset.
       If the core copy is still 1 when the core reset ends, the rows of the
       clear in section 20.4 apply from its fall.

CONTROL is reset by the ring reset as ``ring_node`` sees it, after the ring
reset synchronizer (section 12). It takes 0 at the third ``ring_clk`` edge
after ``ring_rst_n`` falls, or at the fourth if the first synchronizer stage
goes metastable, and the core copy follows as section 20.2 gives. Until then
it holds the value it had, which at power-up is not defined (section 20.1).
A core reset does not wait for it: when both resets start together at
power-up and the core reset has its minimum length, the core reset can end
before the core copy has fallen. The micro-BTB is then empty and makes no
prediction until the copy falls, after which the rows of the clear in
section 20.4 apply, as for the last row of the table above. Where the copy
is not yet defined at a micro-BTB write, whether that write is made is not
defined either, and the predictions that follow depend on the power-up
state. L1, L2, the
lookup pipeline and the FTQ are not affected, and the first lookup after a
core reset waits for the first redirect (section 12) in any case. In a
simulation from an all-ones state with both resets starting together at
their minimum lengths, the core copy fell at core edge 13, five edges after
the core reset ended (runs record, section 2.22). A system that needs the
micro-BTB from the first redirect after power-up releases ``rst_n`` no
earlier than four ``ring_clk`` and three ``clk`` cycles after ``ring_rst_n``
falls.

20.6 Throughput
---------------

With the bit set, a taken branch is predicted at its L1 step at the
earliest. Its block is first predicted as sequential, and the L1 or L2
override that corrects it costs the cycles given in section 6.

A taken branch whose first taken slot has region FAR is mispredicted on every
execution, not merely delayed. L1 and L2 hold no far target, only the region
code, so without a micro-BTB hit the override predicts the fall-through
(section 6). Its resolve writes the micro-BTB, but the write is dropped, so
the next execution finds no entry either, and the branch unit redirects every
time.

The rate with the bit set is measured and stated, not required. It is given
in the table below for the disabled-mode workload of the top-level
testbench, which includes far branches.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Run
     - Value
   * - Predictions per 1,000 cycles with CONTROL at 1
     - disabled-mode workload with two far branches (bench run
       ``+test=workload``, run eco1_bench2)
     - 255

20.7 Scan and implementation
----------------------------

CONTROL and ``control_write`` are ordinary ring-domain flops. Scan is added
in layout, and both join top chain 0 (section 14). The two synchronizer
stages stay plain flops outside the chains, as the stages of every other
synchronizer do. The registers that the change adds or alters are listed in
the table below.

=========================================  =================  ==============================================
Register                                   Unit               Change
=========================================  =================  ==============================================
``micro_disable`` (CONTROL)                ``ring_node``      new, reset by the ring reset
``control_write``                          ``ring_node``      new, without reset
``read_word``                              ``ring_node``      read multiplexer gains CONTROL at 0x05
``u_micro_disable_sync`` stages 1 and 2    ``stonefish_btb``  new ``sync_cell``, without reset
``valid`` (16 bits)                        ``micro_btb``      next state ANDed with the inverted core copy
``pending_enable`` (16 bits)               ``micro_btb``      next state ANDed with the inverted core copy
=========================================  =================  ==============================================

Releases 1.1 and 1.2 placed the change as a functional ECO on the routed
1.0 top, with every 1.0 cell held and the new cells routed incrementally.
The top's RTL now holds the change, and the top is laid out from it.

21 Bank clock gating
====================

Release 1.2 gates the bank's clocks to lower its power. In release 1.1 no
bank clock is gated, and each of the five SRAMs takes its clock-pin energy at
every edge, enabled or not. From release 1.2 each SRAM is clocked only in the
cycles in which it is enabled, and the registers that hold under an enable
are clocked only in the cycles in which they load. The ports, their timing,
the SRAM access timing of the Stonefish-BTB interface specification and every
result are those of release 1.1. The top is not changed.

21.1 Gates
----------

Every gate is an integrated clock gate of the kit behind a wrapper. The
latch of the gate is open while ``clk`` is low, so an enable sampled at a
rising edge of ``clk`` clocks the gated registers at that edge. The enable
of each gate is the load condition of its registers in release 1.1, so the
gated bank is cycle for cycle equal to the released bank at its ports and
registers. The gates are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 24 16

   * - Gate
     - Cell
     - Clocks
     - Enable
     - Test enable
   * - ``l2_array[w].u_clock_gate``, w = 0 to 3
     - ICGx8DC (``sram_clock_gate``)
     - L2 SRAM of way w
     - the SRAM's chip enable ``l2_enable[w]``
     - none (tied low)
   * - ``u_l1_clock_gate``
     - ICGx8DC (``sram_clock_gate``)
     - L1 SRAM
     - the SRAM's chip enable ``l1_enable``
     - none (tied low)
   * - ``u_replacement.l2_gate[g]``, g = 0 to 15
     - ICGx2 (``clock_gate``)
     - PLRU bits of L2 sets 16g to 16g + 15 (48 flops)
     - reset, or a lookup or update touch of L2 in one of these sets
     - ``scan_en``
   * - ``u_replacement.l1_gate[g]``, g = 0 to 3
     - ICGx2 (``clock_gate``)
     - LRU bits of L1 sets 16g to 16g + 15 (16 flops)
     - reset, or a lookup or update touch of L1 in one of these sets
     - ``scan_en``
   * - ``u_update_queue.entry_gate[e]``, e = 0 to 3
     - ICGx2 (``clock_gate``)
     - queue entry e (72 flops)
     - a push into entry e, or a pop
     - ``scan_en``
   * - ``u_rmw.u_merge_clock_gate``
     - ICGx2 (``clock_gate``)
     - merge registers of the read-merge-write engine (477 flops)
     - the select or the merge step
     - ``scan_en``

The SRAM chip enables come from the SRAM select (``bank_sram_mux``), whose
lookup, update and memory-test selects are registered. The gated registers
are 1,597 of the bank's 3,012 flops. The other registers, among them the
lookup input registers, the compare-stage registers (``l1_entry_q``,
``l2_slots_q``) and the result registers, load at every edge and are not
gated. The queue's command register loads at every edge as well.

21.2 Reset and power-up
-----------------------

The replacement state has a synchronous reset, and its gates are enabled
while ``rst_n`` is low, so that the reset reaches every set group at every
edge of the reset. The queue entries and the merge registers have no reset
and hold no defined value before their first load, as in release 1.1.

At power-up the latches of the gates are unknown until the first low phase of
``clk``. From then on each latch follows its enable, so a register gate is
open in the first cycle of a reset. The SRAM enables are low from the first
edge of a reset, because the three SRAM selects and the memory-test commands
are reset, so the SRAMs are not clocked while the bank is in reset.

21.3 SRAM clock advance
-----------------------

The clock pin of each SRAM gate, not the SRAM pin, is the early sink of
section 16. The gate stands next to the SRAM's clock pin, just outside the
macro halo, so the gated net is a short stub. The early tree and its delay
chain are matched at the SRAM pins, behind the gates, so the gate's delay
(about 50 ps at SS) is inside the advance. The SRAM pins are clocked 20 to
40 ps ahead of the mean register arrival at SS. The figures of the routed
bank, and the bank's insertion delay that the top's tree allows for, are
given in the runs record of release 1.2.

21.4 Test
---------

Each register gate has ``scan_en`` as its test enable, so every scan flop is
clocked in shift, and the 12 bank chains and their lengths are those of
release 1.1. The SRAM gates have no test enable. In shift the SRAM select
holds every SRAM enable low, so the SRAM gates stay closed and the SRAMs are
not clocked. In capture (``scan_en`` low) the gates follow their enables.

The memory test opens the SRAM gates through the memory-test select, which
enables each SRAM in the cycles in which the march reads or writes it. The
march and its cycle count (section 10) do not change.
