======================================
Stonefish-BTB interface specification
======================================

1 Interfaces
============

Stonefish-BTB connects to instruction fetch through the FTQ output, to the
branch unit through the resolve port, and to the direction predictor through a
slot report and an override port. The fetch unit's L2 fill bus passes through
the block. A register ring on its own clock starts the memory test and reads
its results, and from release 1.1 it can switch the micro-BTB off. Every
input of the top level except ``ftq_ready`` is captured in a port register
first, and every output comes from a register. ``ftq_ready`` passes one gate
level into the FTQ output register. All core ports are on ``clk`` and are
sampled at its rising edge.

The bank partition ``btb_bank`` has its own ports on its spine-side edge, which
the top drives. They are listed here because each bank is signed off on its
own and its ports carry the budgets of the partition.

Field layouts are those of the packed types in package ``btb_pkg``, in which
the first declared field is the most significant.

2 Top-level ports
=================

The ports of ``stonefish_btb`` are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 11 53

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 0.952 ns
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     -
     - test mode, selects the raw resets past both synchronizers
   * - ``scan_in``
     - 132
     - in
     - chain's
     - scan chain inputs (``SCAN_CHAINS``)
   * - ``scan_out``
     - 132
     - out
     - chain's
     - scan chain outputs, tied low until stitched
   * - ``ftq_valid``
     - 1
     - out
     - ``clk``
     - ``ftq_data`` holds an FTQ entry
   * - ``ftq_ready``
     - 1
     - in
     - ``clk``
     - fetch takes the entry offered
   * - ``ftq_data``
     - 72
     - out
     - ``clk``
     - FTQ entry, layout ``ftq_out_t`` (section 4.2)
   * - ``resolve_valid``
     - 1
     - in
     - ``clk``
     - ``resolve_data`` holds a resolved branch
   * - ``resolve_data``
     - 112
     - in
     - ``clk``
     - resolved branch, layout ``resolve_t`` (section 4.3)
   * - ``dp_report``
     - 64
     - out
     - ``clk``
     - slot report, layout ``dp_report_t`` (section 4.4), bit 0 is valid
   * - ``dp_override``
     - 56
     - in
     - ``clk``
     - direction override, layout ``dp_override_t`` (section 4.5), bit 0 is
       valid
   * - ``fill_in_data``
     - 512
     - in
     - ``clk``
     - fill data from the L2 side
   * - ``fill_in_ctrl``
     - 24
     - in
     - ``clk``
     - fill control, bit 0 is valid
   * - ``fill_out_data``
     - 512
     - out
     - ``clk``
     - fill data, two cycles after ``fill_in_data``
   * - ``fill_out_ctrl``
     - 24
     - out
     - ``clk``
     - fill control, two cycles after ``fill_in_ctrl``
   * - ``ring_in_data``
     - 8
     - in
     - ``ring_clk``
     - ring byte in
   * - ``ring_in_frame``
     - 1
     - in
     - ``ring_clk``
     - high on byte 0 of a frame
   * - ``ring_out_data``
     - 8
     - out
     - ``ring_clk``
     - ring byte out
   * - ``ring_out_frame``
     - 1
     - out
     - ``ring_clk``
     - high on byte 0 of a frame

3 Bank ports
============

The ports of ``btb_bank`` are listed in the table below. All are on ``clk``.
``lookup_valid`` and ``update_valid`` are decoded for each bank at the top,
and the other lookup and update fields are broadcast to all banks.

A bank has no result valid output. The top knows from its own lookup
pipeline in which cycle a result returns and from which bank, and a bank
without a hit drives every result field to zero, so the results of all
banks merge by OR.

``test_mode`` stays a bank port although no bank logic reads it. The bank's
reset arrives already synchronized, with the top's test-mode bypass applied,
so the bank needs no bypass of its own. The port keeps the bank's test
interface the same as that of any other hardened block, so the sign-off
configuration can hold it in case analysis in every mode, and a later bank
change (a clock gate or a reset bypass of its own) needs no new port on the
eight copies and the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 8 6 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, synchronized and registered at the top
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - scan shift enable, test mode (``test_mode`` is not read inside the
       bank, see below)
   * - ``scan_in``, ``scan_out``
     - 12 each
     - in, out
     - scan chains (``BANK_SCAN_CHAINS``), outputs tied low until stitched
   * - ``lookup_valid``
     - 1
     - in
     - a lookup for this bank
   * - ``lookup_va``
     - 40
     - in
     - block address above the bank bits, VA[47:8] with eight banks
   * - ``lookup_offset``
     - 3
     - in
     - fetch offset VA[4:2]
   * - ``update_valid``
     - 1
     - in
     - an update command for this bank
   * - ``update_set``
     - 8
     - in
     - L2 set, of which L1 uses bits [5:0]
   * - ``update_l1_tag``
     - 19
     - in
     - L1 tag of the branch's block
   * - ``update_l2_tag``
     - 19
     - in
     - L2 tag of the branch's block
   * - ``update_offset``
     - 3
     - in
     - branch offset in its block
   * - ``update_kind``
     - 2
     - in
     - branch kind, EMPTY removes the slot at ``update_offset``
   * - ``update_taken``
     - 1
     - in
     - resolved direction
   * - ``update_region``
     - 2
     - in
     - region code of the resolved target
   * - ``update_target``
     - 18
     - in
     - resolved target VA[19:2]
   * - ``update_drop``
     - 1
     - out
     - one-cycle pulse, a command was dropped because the queue was full
   * - ``result_l1_hit``
     - 1
     - out
     - tag match in a way
   * - ``result_l1_taken``
     - 1
     - out
     - a taken slot at or after the fetch offset
   * - ``result_l1_slot``
     - 2
     - out
     - first taken slot
   * - ``result_l1_way``
     - 1
     - out
     - hit way
   * - ``result_l1_target``
     - 46
     - out
     - formed target VA[47:2] of the first taken slot
   * - ``result_l1_slots``
     - 108
     - out
     - raw fields of the four slots of the hit way (section 4.6)
   * - ``result_l2_hit``, ``result_l2_taken``
     - 1 each
     - out
     - as for L1
   * - ``result_l2_slot``
     - 2
     - out
     - as for L1
   * - ``result_l2_way``
     - 2
     - out
     - hit way
   * - ``result_l2_target``
     - 46
     - out
     - as for L1
   * - ``result_l2_slots``
     - 108
     - out
     - as for L1
   * - ``bist_active``
     - 1
     - in
     - SRAMs held by the test controller (march run or clear sweep)
   * - ``bist_write``
     - 1
     - in
     - write ``bist_data`` to every bit of the addressed word
   * - ``bist_read``
     - 1
     - in
     - read the addressed word and compare every bit with ``bist_expect``
   * - ``bist_address``
     - 8
     - in
     - word address, the L1 SRAM takes part only below 64
   * - ``bist_data``
     - 1
     - in
     - data background
   * - ``bist_expect``
     - 1
     - in
     - expected value of every bit
   * - ``bist_clear``
     - 1
     - in
     - clears the sticky fail flags
   * - ``bist_fail``
     - 5
     - out
     - sticky fail flags, bits [3:0] L2 ways 0 to 3, bit 4 the L1 SRAM

Every result port is zero in every cycle in which the bank holds no valid
result, so the eight banks' returns merge by OR at the top. On a miss every
field but ``valid`` is zero. With a hit and no taken slot, ``slot`` and
``target`` are zero.

4 Field layouts
===============

4.1 Metadata
------------

The prediction metadata ``meta_t`` (11 bits) is carried out in ``ftq_data``
and returned unchanged in ``resolve_data``. Its layout is given in the table
below.

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``dp_changed``    1       [10]        a direction override corrected the entry
``l2_way``        2       [9:8]       L2 hit way
``l2_hit``        1       [7]         L2 hit
``l1_way``        1       [6]         L1 hit way
``l1_hit``        1       [5]         L1 hit
``micro_index``   4       [4:1]       micro-BTB entry that hit, 0 without a hit
``micro_hit``     1       [0]         micro-BTB hit
================  ======  ==========  ==========================================

4.2 FTQ output
--------------

``ftq_data`` (``ftq_out_t``, 72 bits) has the layout in the table below.

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``meta``          11      [71:61]     metadata (section 4.1)
``restart``       1       [60]        first entry of a new path, see section 5.1
``index``         5       [59:55]     FTQ entry index, 0 to 23
``taken_far``     1       [54]        the taken branch has region code FAR
``source``        2       [53:52]     highest level that hit: 0 none
                                      (sequential), 1 micro-BTB, 2 L1, 3 L2
``taken_kind``    2       [51:50]     kind of the taken branch, EMPTY when not
                                      taken
``taken``         1       [49]        the block ends in a taken branch
``end_offset``    3       [48:46]     offset of the last instruction to fetch
``start``         46      [45:0]      block start VA[47:2], fetch offset
                                      included
================  ======  ==========  ==========================================

4.3 Resolve
-----------

``resolve_data`` (``resolve_t``, 112 bits) has the layout in the table below.

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``meta``          11      [111:101]   metadata of the branch's FTQ entry
``index``         5       [100:96]    FTQ index of the branch's block
``mispredict``    1       [95]        redirect the front end
``taken``         1       [94]        resolved direction
``kind``          2       [93:92]     branch kind, EMPTY removes the slot
``target``        46      [91:46]     resolved target VA[47:2]
``pc``            46      [45:0]      branch address VA[47:2]
================  ======  ==========  ==========================================

Of the returned fields, the update path reads only the micro-BTB hit and index
of ``meta``. ``index`` and the L1 and L2 hit, way and ``dp_changed`` bits
(positions [100:96] and [111:106]) are not read, because the banks find the
way to update by their own read-merge-write. They are kept in the interface
for the core.

4.4 Slot report
---------------

``dp_report`` (``dp_report_t``, 64 bits) has the layout in the first table
below. Each of its four slot fields (``report_slot_t``, 7 bits) is laid out as
in the second.

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``block``         30      [63:34]     block address VA[34:5]
``slot[3]``       7       [33:27]     fourth slot
``slot[2]``       7       [26:20]     third slot
``slot[1]``       7       [19:13]     second slot
``slot[0]``       7       [12:6]      first slot
``index``         5       [5:1]       FTQ entry index
``valid``         1       [0]         report valid
================  ======  ==========  ==========================================

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``bias``          2       [6:5]       direction counter
``kind``          2       [4:3]       branch kind
``offset``        3       [2:0]       branch offset in the block
================  ======  ==========  ==========================================

A slot whose offset lies before the entry's start offset is reported with kind
EMPTY, bias 0 and offset 0.

4.5 Direction override
----------------------

``dp_override`` (``dp_override_t``, 56 bits) has the layout in the table below.

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``target``        43      [55:13]     target VA[44:2], VA[47:45] from the block
``target_slot``   2       [12:11]     slot that ``target`` belongs to
``target_valid``  1       [10]        ``target`` is present
``taken``         4       [9:6]       taken bit of slot *i* at bit 6 + *i*
``index``         5       [5:1]       FTQ entry index
``valid``         1       [0]         override valid
================  ======  ==========  ==========================================

4.6 Bank result and entry slots
-------------------------------

``result_l1_slots`` and ``result_l2_slots`` carry the four slots of the hit way
as they stand in the entry, slot *i* in bits [27 *i* + 26 : 27 *i*]. Each slot
has the layout ``slot_t`` in the table below, the same as in the SRAM entry.

================  ======  ==========  ==========================================
Field             Bits    Position    Meaning
================  ======  ==========  ==========================================
``target``        18      [26:9]      target VA[19:2]
``region``        2       [8:7]       0 SAME, 1 NEXT, 2 PREV, 3 FAR
``bias``          2       [6:5]       direction counter, taken when bit 1 set
``kind``          2       [4:3]       0 EMPTY, 1 COND, 2 DIRECT, 3 INDIRECT
``offset``        3       [2:0]       branch offset in the block
================  ======  ==========  ==========================================

The 128-bit SRAM entry (``entry_t``) holds ``slot[3]`` to ``slot[0]`` in bits
[127:20], the tag in [19:1] and the valid bit in [0].

4.7 Bank update command
-----------------------

An update command is the set of ``update_*`` ports in the cycle in which
``update_valid`` is high. The top forms it from a resolve as listed in the
table below.

=====================  ============================================================
Port                   Value
=====================  ============================================================
``update_set``         ``pc`` VA[15:8]
``update_l1_tag``      ``l1_tag`` of ``pc``, fold of VA[47:14]
``update_l2_tag``      ``l2_tag`` of ``pc``, fold of VA[47:16]
``update_offset``      ``pc`` VA[4:2]
``update_kind``        resolve ``kind``
``update_taken``       resolve ``taken``
``update_region``      region code of ``target`` VA[47:20] against ``pc`` VA[47:20]
``update_target``      ``target`` VA[19:2]
=====================  ============================================================

5 Handshakes and timing
=======================

5.1 FTQ to fetch
----------------

A transfer takes place at a rising edge of ``clk`` where ``ftq_valid`` and
``ftq_ready`` are both high. Entries are offered in allocation order. An offered
entry stays in ``ftq_data`` until the transfer, unless a redirect removes it or
a direction override corrects or removes it. ``ftq_valid`` does not depend on
``ftq_ready`` in the same cycle.

If a resolve with ``mispredict`` set is presented in cycle *t* (sampled at the
edge ending cycle *t*), transfers in cycles *t* and *t* + 1 belong to the old
path and fetch discards them. ``ftq_valid`` is low from cycle *t* + 2 until the
first entry of the new path, which carries ``restart`` = 1 and ``start`` equal
to the redirect address. The output register is emptied at the edge ending
cycle *t* + 1, and the entries and lookups are removed at the edge ending
*t* + 2, so an L2 step at the edge ending *t* + 1 still makes its entry
visible and reports it. The allocation pointer is kept, and the first entry of
the new path takes the index that it names. Fetch discards every transfer
after a redirect until one with ``restart`` = 1.

An entry that fetch has already taken and that a direction override corrects
is offered again with ``restart`` = 1, and fetch then drops its younger work.
``restart`` is 0 on every other entry.

A block loaded into F0 at edge 0 is in the output register from edge 7 at the
earliest and can be taken at edge 8. After a redirect presented in cycle *t*,
F0 loads the redirect address at the edge ending cycle *t* + 2, and the first
entry of the new path is offered from cycle *t* + 10.

5.2 Resolve
-----------

The resolve port has no ready. A resolve is taken in every cycle in which
``resolve_valid`` is high, one a cycle. With ``mispredict`` = 1, F0 restarts at
``target`` when ``taken`` is set and at ``pc`` + 1 instruction otherwise, and
every FTQ entry and every lookup in flight is removed. The resolve of cycle
*t* reaches its bank as a command sampled at the edge ending cycle *t* + 2.
Its micro-BTB write or invalidate is made at the edge ending cycle *t* + 3,
and F0 compares see it from cycle *t* + 4. From release 1.1 the write is
dropped while the micro-BTB disable is set (the Stonefish-BTB specification,
section 20.3). Every resolve, with or without ``mispredict``, trains the bank
selected by ``pc`` VA[7:5] and, by the rules of the Stonefish-BTB
specification, section 8.1, the micro-BTB.

5.3 Slot report and direction override
--------------------------------------

``dp_report`` is sent once for each entry, from a register, in the cycle after
the entry becomes visible, with the entry's final slots, those of L2 if it
hit, else those of L1, and all zero if neither hit. For a block loaded into F0
at edge 0 this is cycle 7, which ends at edge 7. Its valid bit is high for
that one cycle only.

An override of an index must be presented at most 4 cycles after the report of
that index: if the report is valid in cycle *c*, the override is presented in
one of the cycles *c* + 1 to *c* + 4. This is a rule for the direction
predictor. The FTQ never reallocates a removed index within 5 cycles, because
a new path takes 5 cycles to reach allocation.

An override presented in cycle *t* is registered at the edge ending cycle *t*,
reads its entry in cycle *t* + 1, is decided at the edge ending *t* + 1 and
commits in cycle *t* + 3. In that cycle the entry is written, the younger
entries are removed, and F0 restarts at the edge ending *t* + 3. The corrected
entry is offered from cycle *t* + 4. An override is accepted from the report
cycle on, because the live bit is set at the L2 step. It is processed as
follows.

1. It is ignored if its index is 24 or more, if the entry is not live, or if
   a resolve with ``mispredict`` is in the resolve port register or the
   redirect register while the override is in flight, in cycles *t* + 1 to
   *t* + 3. It is also ignored if an earlier override commits while this one
   is read or decided and removes its entry.
2. The new prediction is the first non-empty slot at or after the start offset
   whose ``taken`` bit is set. Its end offset is that slot's offset. Its target
   is ``target`` if ``target_valid`` is set and ``target_slot`` names that
   slot, and otherwise the slot's stored target formed from its region. A FAR
   slot without a given target is taken as not taken. The bits of slots before
   the start offset are ignored. With no taken slot the prediction is end
   offset 7, not taken, next block.
3. If the new prediction equals the current one, the override has no effect.
4. Otherwise the entry is corrected with ``meta.dp_changed`` = 1, every younger
   entry and every lookup in flight is removed, and F0 restarts at the new next
   address. ``source`` is not changed. An entry that has not yet been offered
   is offered in order with ``restart`` = 0. An entry that stands in the
   output register is replaced there, with ``restart`` = 1 if fetch took the
   old version at that edge and with its own ``restart`` otherwise. An entry
   that fetch has taken is loaded into the output register with ``restart``
   = 1, and the read and allocation pointers move to the entry after it.

Overrides are processed in arrival order, and one of an entry that an earlier
override removed is ignored. An override that reads an entry while an earlier
override of the same entry commits compares against the committed
prediction.

5.4 Fill bus
------------

The fill bus passes through two register stages, so ``fill_out_*`` equals
``fill_in_*`` of two cycles earlier. A transfer is marked valid by
``fill_in_ctrl[0]``. The data registers load only on a valid transfer and hold
otherwise, and the control registers load in every cycle. While the core logic
is in reset the valid bit is forced to 0 at both stages, so a fill transfer
that is presented, or still in a stage, during that time is lost.

5.5 Bank lookup and results
---------------------------

A lookup is presented to a bank with ``lookup_valid`` high in the cycle ending
at edge *b*, where the bank's input register takes it. The L1 result is driven
in the cycle ending at edge *b* + 3 and the L2 result in the cycle ending at
edge *b* + 4, each with its ``valid`` high for one cycle. A bank takes one
lookup a cycle and returns results in lookup order.

5.6 Bank updates
----------------

A command is presented with ``update_valid`` high for one cycle and is sampled
at edge *u*. It enters the bank's queue of four at edge *u* + 1. If the queue
is full and no command leaves it at that edge, the command is dropped and
``update_drop`` is high in the cycle ending at edge *u* + 2.

Commands are applied in arrival order, one read-merge-write at a time. With no
lookup in the bank, a command sampled at edge *u* into an empty queue reads the
set at edge *u* + 2 and writes it at edge *u* + 6, and the next command can
read at edge *u* + 7. A lookup in the bank delays a pending read or write by
one cycle for every cycle in which it takes the SRAMs. A command for which the
merge rules of the Stonefish-BTB specification, section 8.2, give no write
at either level ends without one.

A command stays in the queue until its read-merge-write ends, at the edge of
its write or, without a write, four edges after its read. A command that
arrives at that edge takes the place it frees, so of six commands sampled at
edges *u* to *u* + 5 into an empty queue with no lookup, the fifth is dropped
and the sixth is taken.

5.7 Bank memory test
--------------------

The ``bist_*`` inputs form one command a cycle while ``bist_active`` is high.
A command sampled at edge *c* is registered next to the SRAMs and performed at
edge *c* + 1. For a read, every bit of each word read is compared with
``bist_expect``, and a mismatch sets the SRAM's fail flag at edge *c* + 2. The
flags stay set until ``bist_clear``, which clears them at edge *c* + 1, or a
bank reset. A compare that falls on that edge is lost. ``bist_write`` and
``bist_read`` act only when ``bist_active`` is sampled high at the same edge.
A command with both writes, and its compare sees the old word. While the
registered ``bist_active`` is high, lookups are answered with hit 0 and
updates wait.

6 Register ring
===============

6.1 Frame format
----------------

The ring carries one byte a ``ring_clk`` cycle. A frame is 6 bytes on
consecutive cycles, with ``ring_in_frame`` high on byte 0 only. The bytes are
given in the table below.

======  ==========  ===================================================
Byte    Bits        Field
======  ==========  ===================================================
0       [7]         ``response``: 0 request, 1 response
0       [6:0]       ``hop``: nodes still to pass
1       [7]         ``write``: 1 write, 0 read
1       [6]         reserved, passed unchanged
1       [5:0]       ``register``: register address
2       [7:0]       data[7:0]
3       [7:0]       data[15:8]
4       [7:0]       data[23:16]
5       [7:0]       data[31:24]
======  ==========  ===================================================

6.2 Node behaviour
------------------

The node forwards every byte with a fixed latency of 2 ring cycles. A request
with ``hop`` not 0 is forwarded with ``hop`` - 1. A request with ``hop`` = 0 is
for this node and is forwarded with ``response`` = 1. A write passes its data
bytes unchanged and loads them into a writable register. A read replaces the
data bytes with the register's value, taken as one 32-bit value. Frames with
``response`` = 1, and bytes outside frames, pass unchanged. A frame bit in the
middle of a frame starts a new frame. A ring reset drops the frame in flight,
and its later bytes pass as bytes outside a frame.

6.3 Register map
----------------

The registers are listed in the table below. Other addresses read 0 and
ignore writes, and a write to a read-only register has no effect.

=======  =============  ======  ===================================================
Addr     Name           Access  Fields
=======  =============  ======  ===================================================
0x01     COMMAND        W       [1:0] 1 march run, 2 status snapshot, other values
                                and writes while busy ignored, reads 0
0x02     STATUS         R       fields in the next table
0x03     FAIL_LOW       R       [31:0] fail mask bits [31:0]
0x04     FAIL_HIGH      R       [7:0] fail mask bits [39:32], [31:8] read 0
0x05     CONTROL        R/W     [0] ``micro_disable``, [31:1] read 0 and ignore
                                writes (from release 1.1)
=======  =============  ======  ===================================================

The fields of STATUS are given in the table below. STATUS, FAIL_LOW and
FAIL_HIGH hold the results of the last completed command and reset to 0.

=========  ======================  ======================================================
Bits       Field                   Meaning
=========  ======================  ======================================================
[0]        ``busy``                request high or synchronized acknowledge high
[1]        ``done``                the last command completed without abort
[2]        ``aborted``             the last command was ended by a core reset
[3]        ``fail``                the fail mask of the last march run is not zero
[4]        ``march``               the results are those of a march run
[7:5]      reserved                read 0
[10:8]     ``first_bank``          bank of the first failure
[11]       reserved                read 0
[14:12]    ``first_sram``          SRAM of the first failure, 0 to 3 L2 way, 4 L1
[15]       reserved                read 0
[31:16]    ``drop_count``          update drops, 16-bit saturating count
=========  ======================  ======================================================

Fail mask bit (5 *b* + *s*) belongs to SRAM *s* of bank *b*. A status snapshot
and an aborted command return ``march``, ``fail``, the first failure and the
fail mask as 0. The drop of a resolve presented in cycle *t* is counted at the
edge ending cycle *t* + 5. Every answer carries the count as it stands in the
cycle that ends at the edge at which the acknowledge rises. A command takes
effect when byte 2 of its COMMAND write frame arrives. If byte 1 of a read
frame stands in the ring input register at ring edge *r*, the read returns the
register as it stood after edge *r*.

CONTROL exists from release 1.1. In release 1.0 address 0x05 reads 0 and
ignores writes. While ``micro_disable`` is 1 the micro-BTB makes no
prediction, with the edges given in the Stonefish-BTB specification, section
20. CONTROL resets to 0 on a ring reset and is not changed by a core reset. A
write takes data bit 0 when byte 2 of its frame arrives: if byte 2 stands in
the ring input register at ring edge *r*, CONTROL holds the new value from
ring edge *r* + 1. A write is taken whether or not a command is busy, and
writes to COMMAND never change CONTROL.

7 Memory test handshake
=======================

The ring and core domains exchange a command by a four-phase request and
acknowledge. The ring drives ``ring_request`` (a level) with ``ring_command``
held while the request is high. The core drives ``core_ack`` (a level) with the
status fields held while the acknowledge is high. Each level passes a
``sync_cell`` into the other domain. The steps of a command are listed in the
table below.

======  ======  ================================================================
Step    Side    Action
======  ======  ================================================================
1       ring    On a COMMAND write while idle and with the synchronized
                acknowledge low, sets the command and raises the request.
2       core    On a rise of the synchronized request seen since its own reset,
                runs the command. A march run clears the fail flags, runs
                March C- and the clear sweep, and then raises the acknowledge
                with the results. A status snapshot captures the drop counter
                and raises the acknowledge at once.
3       ring    When the synchronized acknowledge rises while its request is
                high, takes the status into STATUS and the fail registers and
                lowers the request.
4       core    When the synchronized request falls, lowers the acknowledge.
5       ring    When the synchronized acknowledge is low, ends the handshake
                and clears ``busy``.
======  ======  ================================================================

The edges of a command are given in the table below, with *r*, *c*, *a* and
*d* marking the events in its first column.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Result
   * - byte 2 of a COMMAND write in the ring input register at ring edge *r*
     - request rises with the command at ring edge *r* + 1
   * - synchronized request high in the core after core edge *c*
     - command captured at *c* + 1
   * - request high when a clear sweep or run ends, seen low since the core's
       reset
     - command captured at the edge at which ``bist_active`` falls
   * - status snapshot
     - acknowledge rises with the status at *c* + 3
   * - march run
     - ``bist_clear`` leaves at *c* + 3, march operation *k* (0 to 2,559) at
       *c* + 4 + *k*, clear sweep write *j* (0 to 255) at *c* + 2,564 + *j*.
       The acknowledge rises with the status at *c* + 2,819, and
       ``bist_active`` falls at *c* + 2,820.
   * - synchronized acknowledge high in the ring after ring edge *a*
     - status captured and request lowered at *a* + 1
   * - synchronized request low in the core after core edge *d*
     - acknowledge falls at *d* + 1

A synchronizer shows a level change at the second edge of its own clock after
the change, or one edge later if its first stage goes metastable.

The core acts only on a request that it has seen low since its own reset, and
takes it only when the clear sweep or run before it has ended. It raises the
acknowledge only if the request has stayed high since the rise that it acted
on. A request that rises again while a run whose request fell is still going
is taken when that run ends. The ring ignores an acknowledge that rises while
it has no request outstanding.

After a core reset, a synchronized request found high is answered with status
aborted once the clear sweep after the reset has ended, and nothing is
started. The core's status fields have no reset and change only as an
acknowledge rises, so a core reset that cuts an acknowledge short leaves them
as the ring may still be reading them. Both sides reset to idle, so a reset of
either domain alone never starts a run and never reports one as passed.

8 Resets at the ports
=====================

If a reset is first sampled high at edge *E* of its clock, the ports of that
domain accept transfers sampled at edge *E* + 2 and later. During a reset and
until that edge, no port of the domain accepts a transfer and no output of the
domain is valid. The outcome at each port is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - During the reset
     - First cycle after reset (ending at *E* + 2)
   * - ``ftq_valid``
     - low
     - low, and stays low until the first new-path entry after a redirect
   * - ``resolve_*``
     - ignored
     - taken, and a resolve with ``mispredict`` set starts the first lookups
   * - ``dp_report``
     - valid low
     - valid low (no entry exists)
   * - ``dp_override``
     - ignored
     - ignored, because no entry is live
   * - ``fill_in_*``, ``fill_out_*``
     - valid forced to 0 at both stages
     - a valid transfer is taken and leaves two cycles later
   * - ``ring_in_*`` (ring reset)
     - bytes lost: the output slot of a byte sampled in the reset, two ring
       cycles later, carries frame low and data 0
     - the byte is taken as byte 0 if ``ring_in_frame`` is high
   * - ``ring_out_*`` (ring reset)
     - frame low, data 0
     - forwarding resumes with the 2-cycle latency
   * - bank ports (bank ``rst_n``)
     - results zero, commands ignored
     - every input sampled at the first edge with ``rst_n`` high is taken
   * - core ports (``ring_rst_n`` alone)
     - Traffic goes on. From release 1.1 CONTROL returns to 0, and a
       micro-BTB that it had switched off is turned back on, empty (the
       Stonefish-BTB specification, section 20.5).
     - as during the reset

A core reset passes the synchronizer on its way in too, so the core outputs are
invalid from the third ``clk`` edge after ``rst_n`` is first sampled low. After
it, clear sweep write *j* (0 to 255) leaves the test controller at edge *E* + 2
+ *j*, and ``bist_active`` falls at *E* + 258. A request that was raised before
the reset ended and is still high is answered with status aborted at *E* + 258.
A core reset during a march makes the ring read STATUS with ``busy`` 0,
``done`` 0, ``aborted`` 1 and ``march`` 0. Lookups before the clear sweep has
ended are answered as misses.

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is given
in the table below. Where the order is free, the testbench must accept either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lookup between an update's SRAM read and its write
     - The lookup returns the old contents. A lookup never shares an SRAM
       cycle with the write, because the lookup wins the SRAMs. A lookup whose
       SRAM read is later than the write returns the new contents.
   * - Two updates to one set
     - Applied in arrival order. The second reads the set after the first has
       written it.
   * - Update to a bank under lookup
     - The lookup takes the SRAMs. The update waits in the queue for a cycle
       without a lookup. A command that finds the queue full is dropped and
       counted, and is never applied later.
   * - Lookup hit and update write touching the replacement state of one set
       in one cycle
     - Both touches are applied, the update's last. The victim of an update
       is taken from the state in the cycle after its read.
   * - Micro-BTB write and lookup of the same block in one cycle
     - The lookup sees the micro-BTB before the write. A write made at the
       edge ending cycle *t* + 3 is seen by F0 compares from cycle *t* + 4.
   * - Two micro-BTB writes to one block in successive cycles
     - Both go to the same entry, and the later one stands.
   * - Redirect against override
     - The redirect wins over every prediction and override, also over a
       commit or an L1 or L2 override register valid in the same cycle. A
       direction override in flight while a mispredicting resolve stands in
       the resolve port register or the redirect register is ignored. L1 and
       L2 results of removed lookups are dropped.
   * - Direction override against an L1 or L2 override in one cycle
     - The direction override commits and removes the younger lookups, so the
       L1 or L2 step of those lookups has no effect.
   * - Override of an entry that fetch already took
     - The corrected entry is offered again with ``restart`` = 1, and the
       younger entries are removed.
   * - Override of a flushed entry
     - Ignored, because the flush cleared its live bit. This holds for an
       entry removed by a redirect, by an L1 or L2 override, and by an earlier
       direction override.
   * - Override of an entry not yet reported
     - Ignored.
   * - Two overrides of one entry
     - Processed in arrival order. The second compares against the prediction
       as the first left it, also when the first commits while the second is
       read or decided.
   * - March run or clear sweep against lookups
     - Every lookup is answered valid with hit 0, and the SRAMs are not read.
       The micro-BTB and the FTQ work as usual.
   * - March run or clear sweep against updates
     - Updates wait in the queue. A read-merge-write whose read was before
       ``bist_active`` rose is restarted from its read after it falls, so no
       update is lost and none is applied stale. Commands that arrive with the
       queue full are dropped.
   * - COMMAND write while busy
     - Ignored.
   * - CONTROL write while busy
     - Taken. CONTROL does not take part in the memory test handshake.
   * - Micro-BTB write made at an edge at which the core copy of
       ``micro_disable`` is sampled 1
     - The clear of the valid bits wins, and the write is dropped. A write
       matched at such an edge is dropped too (the Stonefish-BTB
       specification, section 20.3).
   * - Micro-BTB prediction in flight when the micro-BTB is cleared
     - Kept through the lookup's L1 and L2 steps.
   * - Ring reset while CONTROL is 1
     - CONTROL returns to 0, and the micro-BTB is turned back on, empty.
   * - Ring read of STATUS as a command's results arrive
     - The order is free. The four data bytes come from one value, either the
       old or the new.
   * - Ring reset during a command
     - The request falls. A march in progress completes in the core but is
       not acknowledged, and the ring reads STATUS as after its reset. A
       command written after the ring reset while that march is still going
       starts when it ends.
   * - Core reset during a command
     - The march is aborted, and the clear sweep follows. The ring records
       either the full results of a run that had completed or status aborted,
       never a pass of a run that did not complete.
   * - Core reset during an FTQ, resolve, override or fill transfer
     - The transfer is lost. No output is valid until the first cycle after
       reset.
   * - Access in the first cycle after a reset
     - Accepted, as in section 8.
