=============================
Stonefish-BTB design review
=============================

1 Review
========

The plan was reviewed against the requirements by readers who had no part in
it, each working concrete cases through it: ordinary operation, limits,
errors and mode changes, and budgets. A second review of the completed
interface decisions followed. Every finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
The bench runs are those of the top-level testbench, selected with
``+test=NAME``, unless the bank bench is named.

2 Findings of the plan review
=============================

The findings taken into the plan are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The slot report needed 76 bits on a 64-bit port, and the override could
       not say whether it carried a target.
     - high
     - Fixed 64-bit report with VA[34:5] and 56-bit override with a target
       valid bit and VA[44:2].
     - ``+test=direction``, every report checked, overrides with and without a
       target
     - passes (bench, commit 8ffe0dc)
   * - R2
     - A reset of one domain alone flipped the test start or done toggle. A
       ring reset after a run started another during traffic, and a core reset
       during a run let the ring report a pass.
     - high
     - Four-phase request and acknowledge, both sides reset to idle and act
       only on a level seen to change since their own reset. A core reset
       aborts a run.
     - ``+test=handshake``, each reset alone in each cycle of a start and of
       the done handshake
     - passes (bench, commit 8ffe0dc)
   * - R3
     - SRAM words are undefined after power-up and after a test, so the first
       lookup after reset hit on unknown data, and gate simulation gave false
       hits.
     - high
     - Clear sweep of all 40 SRAMs after every core reset and every march run,
       lookups answered as misses meanwhile.
     - ``+test=reset`` (access in the first cycle after reset), four-state
       reset simulation, gate simulation from random and all-ones memory
     - bench and four-state runs pass; gate simulation not run
   * - R4
     - The FTQ showed an entry to fetch after its L1 write and needed two
       writes at edge 6 with one port, so fetch took wrong-path blocks and
       throughput fell below one a cycle.
     - high
     - Entry visible only after its L2 step, two write ports.
     - ``+test=override`` (L2 overrides L1, fetch always ready),
       ``+test=workload`` figure ``predictions_per_kcycle`` of 1,000
     - passes (bench, commit 8ffe0dc)
   * - R5
     - Mode ``mbist`` left ``scan_en`` and ``test_mode`` free, so the raw
       resets reached every flop past the synchronizers.
     - high
     - ``mbist`` holds both at 0.
     - ``signoff run`` in ``mbist``, crossing, constrained and SDC items
     - passes (whole runs b14 and t20, runs record sections 2.12 and 2.13)
   * - R6
     - The top's scan ports counted only its own chains, so the bank chains
       could not be shifted.
     - medium
     - One top port pair for every chain of both levels, west pins on M4 and
       M6 in the channel mouths.
     - scan shift simulation through every chain on the final netlists
     - passes (``make scan-shift`` on runs b14 and t20, 132 top chains,
       with its failing cases)
   * - R7
     - A march run shared the SRAMs with traffic. Lookups read all-ones words
       as hits, and an update during the run was lost or restored stale data.
     - medium
     - Lookups miss and updates wait while the test or the clear sweep holds
       the SRAMs, and the run ends with the arrays cleared.
     - ``+test=mbist``, run started during traffic, no hit during the run and
       no update lost or stale, and the bank bench's ``+test=bist``
     - passes (bench, commit 8ffe0dc)
   * - R8
     - A direction override that made an earlier slot taken needed that
       slot's target, which no result, entry or report carried.
     - medium
     - Results carry all four slots' fields, and the FTQ keeps them until the
       entry is reallocated.
     - ``+test=direction``, override of a slot other than the first, before
       and after fetch took the entry
     - passes (bench, commit 8ffe0dc)
   * - R9
     - A branch with a far target, held only in the micro-BTB, was overridden
       to fall-through by L1 on every execution.
     - medium
     - Region code FAR in L1 and L2 slots, and the override keeps the
       micro-BTB target on it.
     - ``+test=far``, no override after training
     - passes (bench, commit 8ffe0dc)
   * - R10
     - The SRAM row read as lying along the bank's 110 um edge, which needs
       4 x 84 + 46.8 = 383 um.
     - medium
     - The row starts at the outer edge and runs toward the spine, about
       110 um with its channels.
     - floorplan check of macro positions and orientations, placed bank
       picture
     - layout check passes on runs b8, t10, b14 and t20; routed picture in
       the README
   * - R11
     - SRAM inputs need 50 ps of hold at every corner, about five buffers an
       input and 4,000 a bank.
     - medium
     - SRAM clock pins fed about 40 ps early, hold-buffer cells may be freed.
     - ``signoff run`` fast-corner hold at the bank, hold buffer count in the
       run record
     - passes at FF (+10.1 ps, run b14); the SRAM clocks stand 21 ps early,
       not 40 (runs record section 2.9)
   * - R12
     - Output budgets looked short once clock insertion was counted, and
       ``ftq_data`` came from the 24-to-1 read multiplexer.
     - medium
     - Registered FTQ output, every port's first or last register near its
       pin, port paths budgeted.
     - ``signoff run --only timing`` at the top, port items in every mode at
       SS and FF
     - passes (run t20), and the bank's port budgets hold on both sides
       (runs record section 2.13); the east port registers stand up to
       164.7 um from their pins, within the 167.0 um of the specification,
       section 15.2 (``make checks-port-registers``, run t20)
   * - R13
     - The 2% top drop share depended on a bump model that was not stated.
     - low
     - Bumps at 50 um a rail, fed at points under a 16 um pad.
     - ``signoff run`` IR-drop items at the top with those sources, and at the
       bank
     - passes (runs b14 and t20) after the top's M8 and M9 straps were
       widened (run t12 read 2.9%)

The findings not taken are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Reason for no change
     - Covered by
     - Status
   * - N1
     - Scan outputs tied low in the RTL would make the stitched netlist fail
       equivalence.
     - not rated
     - The sign-off command treats the scan ports as inserted logic, and the
       equivalence check runs with the scan outputs removed and ``scan_en``
       at 0, so no extra gate is needed.
     - equivalence runs in CI
     - passes (equivalence of the final netlists in CI)
   * - N2
     - The top registers' clock insertion would count against the output
       budgets.
     - not rated
     - Port budgets count from the mean clock arrival at the level's
       registers, so insertion cancels. Skew from the mean is still measured.
     - ``signoff run --only timing`` port items, skew at port registers
     - passes (run t20; port registers within 8.6 ps of their level's mean)

3 Findings of the second review
===============================

The second review worked the completed interface decisions through concrete
cases. Its findings, all taken, are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A late direction override of an entry already removed by a flush
       corrected whatever entry had reused its index.
     - high
     - Live bit for every entry, cleared by every flush. Overrides of entries
       that are not live are ignored. Overrides come at most 4 cycles after
       the report, and a removed index is not reused within 5.
     - ``+test=direction``, override after a redirect and after an earlier
       override
     - passes (bench, commit 8ffe0dc)
   * - S2
     - After a redirect, fetch could not tell transfers of the old path from
       those of the new.
     - high
     - Transfers in the cycle of the redirect and the next are old-path,
       ``ftq_valid`` is low from the second cycle after, and the first
       new-path entry carries ``restart``.
     - ``+test=override``, redirect in every cycle of a transfer
     - passes (bench, commit 8ffe0dc)
   * - S3
     - With the test select held by case analysis, its paths to the SRAM
       pins were never timed at speed.
     - medium
     - Mode ``mbist`` leaves ``bist_active`` free.
     - ``signoff run --only timing`` in ``mbist``, SRAM pin paths
     - passes (sign-off of b17 and t24 in mbist at SS, TT and FF)
   * - S4
     - A core reset during a test request left the ring waiting for an
       acknowledge that never came.
     - high
     - After a core reset, a request found high is answered with status
       aborted.
     - ``+test=handshake``, core reset in each cycle of a request
     - passes (bench, commit 8ffe0dc)
   * - S5
     - The direction predictor was not told the entry's start offset, so it
       predicted slots that fetch skips.
     - medium
     - Slots before the start offset are reported as empty, and override bits
       for them are ignored.
     - ``+test=direction``, entries entered at a non-zero offset
     - passes (bench, commit 8ffe0dc)

4 Findings of the closure review
================================

Before the closure run, the signed-off design was reviewed once more for
what a chip team receiving it would reject. The findings, all taken, are
listed in the table below. The runs are those of the runs record, section
2.16.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The outline still followed the routed cell area after RTL freeze, so
       any later change moved every pin and budget of the integration.
     - high
     - The outlines of runs b14 and t20 are fixed figures of the floorplan
       settings (specification, section 15.3) and locked die-area goals.
     - ``signoff run`` goals at both levels, layout check of utilization
     - passes (closure run: die area 15,383 and 149,721 um2, bank utilization 62.3%)
   * - C2
     - The port register check held the east ports to 150 um, which the
       specification's placement at the spine edge cannot meet, while a
       register could still stray from its band unseen.
     - medium
     - Each side's own rule, derived in section 15.2 of the specification.
       The port band registers are held in their bands after global
       placement.
     - ``make checks-port-registers`` and its three bad cases
     - passes (t24: ``dp_override`` 162.3 um, ``dp_report`` 160.7 um, port
       setup slack +217.8 and +217.5 ps at SS; the three bad cases fail)
   * - C3
     - The bank's inputs were timed with a driving cell that gives 15 ps
       edges, while the routed top delivers up to 175 ps.
     - medium
     - A budgeted edge per input group, timed by the bank's layout
       constraints for setup. Sign-off keeps the driving cell, which its
       checks require on every input that is not a pad.
     - ``make checks-budgets``: delivered edges against the budget, the
       bank's input paths at the budgeted edges, and a bad case
     - passes (t24: 23 of 23 groups, tightest 167.6 of 170 ps; b17 alone meets every group; the bad case fails)
   * - C4
     - The port budgets were checked in func at SS only.
     - medium
     - The check also runs in mbist at SS and checks the hold side at FF.
     - ``make checks-budgets``
     - passes (b17 and t24: 35 and 36 groups at SS, hold margin 18.7 ps at FF)
   * - C5
     - Two bank and three top control mutants survived (run b14 and t20).
     - medium
     - New bench runs for the PLRU bits of every set, an update that meets
       a lookup, and drop counter reads; two top survivors are shown
       equivalent in the runs record.
     - ``signoff run`` mutants at both levels
     - bank 20 of 20 caught, top 18 of 20 with both survivors shown equivalent (runs record, section 2.15)
   * - C6
     - The banks' result valid outputs were never read at the top.
     - low
     - Removed, with the lookup echo behind them (interface description,
       section 3).
     - bench and equivalence at both levels
     - passes (closure run, commit 1fd96b2)
   * - C7
     - The L1 and L2 result latency was never measured.
     - low
     - The bench measures both at the end pairs and fails above 5 and 6
       cycles.
     - ``+test=override`` figures ``l1_result_cycles``, ``l2_result_cycles``
     - passes (5 and 6 cycles, closure run)
   * - C8
     - The bank's ``test_mode`` input is read by no bank logic.
     - low
     - Kept, with the reason in the interface description, section 3.
     - ``signoff run`` structure at the bank (listed unread input)
     - passes (closure run)
   * - C9
     - A layout repair rebuilt the core reset's test-mode bypass with the
       raw reset still wired past its synchronizer.
     - high
     - The gates that ``test_mode`` drives are kept as synthesized.
     - ``signoff run`` crossings at the top
     - passes (t24, 11 of 11 crossing items)
   * - C10
     - A clean build reached the reset simulation before the layout
       netlists existed, and skipped them.
     - medium
     - A missing netlist fails the run, and ``make signoff`` proves
       equivalence first.
     - ``make signoff``
     - passes (closure run)

5 Findings of the review of release 1.1
=======================================

The micro-BTB disable of release 1.1 (specification, section 20) was reviewed
by one reader who had no part in it, given the requirements, the plan and the
released interface description and RTL. Writes in flight, both resets, scan,
the ring read, timing and the ECO targets were worked through. No serious
fault was found. The four minor findings, all taken, are listed in the table
below. The covering runs are those of the ECO's top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The core copy of ``micro_disable`` was to reset to 1 on a core reset.
       The released ``sync_cell`` has no reset, so that it samples through a
       reset of its own domain. Over the first edges after a core reset the
       valid bits, the pending write and the micro-BTB write are 0 anyway, so
       the reset value changed nothing and its mutant would survive.
     - low
     - The copy is the released ``sync_cell``, unchanged and without reset.
       A core reset outlasts its two stages, so the copy equals CONTROL when
       the reset ends.
     - ECO bench: core reset alone with CONTROL at 1 in mid-traffic, no
       micro-BTB prediction from the first cycle after the reset
     - passed on the patched RTL (bench run of eco1_bench2). At power-up
       CONTROL is reset only when the ring reset reaches it, which can be
       after a minimum-length core reset has ended; the specification,
       section 20.5, states this and its bound (runs record, sections 2.22
       and 2.23)
   * - E2
     - Both synchronizer stages were to join a core scan chain, which would
       put a scan multiplexer between them, against the released rule that
       synchronizer stages stay outside the chains.
     - low
     - The stages stay plain flops outside the chains. CONTROL and its
       write-select flop join the ring-domain chain of ``ring_node``.
     - scan shift simulation through every chain of the ECO netlist, and the
       ECO sign-off's crossing check
     - passed: ``make eco-scan-shift`` (132 chains, chain 0 of 127 flops, no
       mismatch) and crossings 12 of 12 (run eco1_timing)
   * - E3
     - With CONTROL at 1 and traffic running, a ring reset alone clears
       CONTROL, and a few core edges later the micro-BTB fills and predicts
       again. The released reset table said that a ring reset leaves core
       traffic unaffected, so a model built from it disagreed with the RTL.
     - low
     - The reset tables of the specification (section 12) and the interface
       description (section 8) state that a ring reset turns the micro-BTB
       back on, empty, with the edges in the specification, section 20.5.
     - ECO bench: ring reset alone with CONTROL at 1 in mid-traffic, checking
       the edge at which micro-BTB predictions may resume
     - passed on the patched RTL (bench run of eco1_bench2)
   * - E4
     - With the bit set, a taken branch whose first taken slot is FAR falls
       through at the override, because a FAR slot needs a micro-BTB hit, and
       its micro-BTB write is dropped. It is mispredicted on every execution,
       not merely delayed to its L1 result.
     - low
     - The throughput section (specification, section 20.6) says so, and the
       disabled-mode workload whose rate is reported includes far branches.
     - ECO bench: disabled-mode workload with far branches, every far branch
       redirected, rate reported
     - passed on the patched RTL (bench run of eco1_bench2)

6 Findings of the review of release 1.0
=======================================

The release 1.0 review rebuilt the release from a clean clone and probed it
with other draws of the sign-off command's sampled checks. It changed no RTL,
constraint or layout of 1.0. The table below lists its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - At ``--seed 2`` the top's benches caught 23 of 30 mutants, below the
       85% bar, and the bank's left a region decode and an extra SRAM read;
       the default draw's scores rested on tests written for its survivors.
     - medium
     - Tests for each class in every instance. The bank bench checks every
       SRAM enable against the access schedule of the specification,
       section 8.3.
     - mutants at the default draw and seeds 2, 3 and 5 at the bank, the
       released top and the ECO'd top (runs record, section 2.20)
     - covered, every draw meets the bars; top control mutant 103 at seed 3
       survived the bench of release 1.1 and is caught by the SRAM fault
       test added since (runs record, section 2.25)
   * - V2
     - The documents said "DRC clean" where sign-off checks a fifth of the
       windows in each draw.
     - low
     - The README and the runs record state the windows and the draws run.
     - DRC at seeds 2, 3 and 5 on the bank, the released top and the ECO'd
       top (runs record, section 2.21)
     - covered, every draw passed
   * - V3
     - The README named a tag that the repository does not hold, and the
       release run's lock check was N/A.
     - low
     - Releases are named by commit and run date; the next release runs from
       a clone beside the locked limits.
     - release runs of commits 6162960 and f42a94f beside the locked
       limits (runs record, sections 2.22 and 2.24)
     - covered: lock compared and passed at the bank and the released top
       in both runs, and at the ECO'd top in the run of f42a94f
   * - V4
     - The flat-timing excerpt's func rows at the bank boundary were led by
       scan-input paths, which hid the worst functional paths.
     - low
     - The flat check reports data-pin and scan-input endpoints apart, for
       the whole design and at the bank boundary, and the excerpt lists
       both. The README and the integration notes say that sign-off's own
       hold figure of the top ends on a scan input.
     - ``make checks-flat``, ``make flat-excerpt``
     - covered

7 Findings of the plan review of release 1.2
============================================

The plan of the bank's clock gating (release 1.2, specification, section 21)
was reviewed against the released bank, its clock tree and its power
figures. The three findings, all taken, are listed in the table below. The
covering runs are those of the release 1.2 runs record.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The SRAM gate was to be the design's ``clock_gate`` (ICGx2, barred
       from resizing). Into the SRAM clock load it is slow and its slew too
       high, and the SRAM clock would come later than the registers. The
       released early sinks on the SRAM pins would also lie behind the gate.
     - high
     - A strong gate (ICGx8DC) in a wrapper of its own
       (``sram_clock_gate``), placed at the SRAM clock pin; its clock pin is
       the early sink and the advance is matched at the SRAM pin. The
       released ``clock_gate`` is unchanged. The bank's views state their
       new insertion delay (213.0 ps), which the top's tree feeds.
     - runs record of release 1.2, section 3: SRAM pins 34.0 to 35.5 ps
       ahead at SS, slew 40 ps, SRAM read slack in the flat check of the
       whole design
     - covered
   * - P2
     - The plan's power split counted the SRAM leakage twice, SRAM gating
       alone left no margin to the power goal, and two of the register
       groups named load on every edge.
     - medium
     - Split corrected; only registers that hold under an enable are gated;
       each group is budgeted from the workload's enable duty.
     - ``make power-budget``; runs record of release 1.2, section 2: budget
       11.70 mW, measured 12.40 mW, bank 25.53 mW against 28.5 mW
     - covered; the budget was written after the first trial layouts, from
       no layout figure
   * - P3
     - Equivalence of the netlist with the gated RTL cannot catch a wrong
       enable that both share, such as a queue entry gated on push only.
     - medium
     - The gated RTL and the final netlist are proved sequentially
       equivalent to the released 1.1 bank RTL, gates proved as enables.
     - ``make equiv-release-btb_bank``, and
       ``make equiv-release-bad-btb_bank`` with the push-only case
     - covered: both proofs pass, the push-only case fails with a
       difference

8 Findings of the rebuild of release 1.1
========================================

The review of release 1.1 rebuilt it from a fresh clone beside the locked
limits, and every step passed. It changed no RTL, constraint or layout. Its
findings, fixed in documents and scripts, are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The committed bank budget table was written before closure, differed
       in every row from the table that the release run writes, and showed
       an input edge as slow.
     - low
     - ``make budget-table`` writes the committed table from the run, with
       its generator and source in its header, and ``make checks-budgets``
       fails when the committed table differs from the one just written.
     - ``make checks-budgets``; bad case ``budget_table_edited`` in
       ``make checks-cases``
     - covered
   * - W2
     - Committed sign-off excerpts quoted survivor notes with the absolute
       path of the build folder of the machine that ran them.
     - low
     - Excerpts give paths relative to the repository, and CI fails on an
       absolute or outside build path in them.
     - CI step ``excerpt_paths``, seen failing on a copy with such a path
     - covered
   * - W3
     - The README's CI time was that of an older commit.
     - low
     - CI is timed again on the release 1.2 commit, and the README states it
       with that commit.
     - README, section 3
     - covered
