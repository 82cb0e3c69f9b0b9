.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==================================
Multihull-DBU Design Review Record
==================================

1 Scope
=======

The implementation plan was reviewed before design work by reviewers who
had no part in it and had only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
A second review of the plan and the requirements added four cases.
Revision B and release 1.4 were reviewed later (sections 3 and 4). Edges
are counted from the acceptance edge 0. Testbench runs are named as in the
Multihull-DBU Verification Plan.

2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A context is armed on line L in the spill buffer. A snoop to L is
       accepted at edge 0 and a device write to L at edge 2, same bank.
       The snoop clears the entry at edge 6 with no SRAM write, so
       nothing stalls, and the write's spill compare at edge 6 still sees
       the entry. The context wakes twice.
     - serious
     - RD compares against the spill buffer's next state, including both
       banks' write-back updates of that edge. MT applies both banks'
       write-back updates entry by entry.
     - bench run ``spill`` (two lookups of a spilled line two cycles
       apart, one wake), pipeline model
   * - 2
     - 15 of 16 spill entries are used. Two arms to full sets of one
       slice are accepted at edges 0 and 1. Both searches see entry 15
       free, B overwrites A, both are reported as spilled and A's context
       never wakes.
     - serious
     - Entries are allocated in write-back from the live valid bits, bank
       0 before bank 1, through two write ports. An arm that finds none
       is refused.
     - bench run ``spill`` (one short of full, arms to full sets of both
       banks in consecutive cycles), pipeline model
   * - 3
     - Match split into correct and compare stages erases an armed
       monitor, because a lookup's compare stage meets another operation
       in write-back and writes a stale row. In RVT, Match misses by
       about 208 ps at SS.
     - serious
     - Match stays one cycle, built in LVT with SLVT where needed, with
       the SRAM budgeted at 240 ps. Spare cycles are used only outside
       the read-to-write loop.
     - placed timing of the Match path at SS in the trial netlist's run
       record, pipeline model of the pipeline as built
   * - 4
     - ``hresetn`` rises and a master starts a write at the next edge. A
       reset synchronizer still holds the slave in reset while
       HREADYOUT is 1, so the write completes with OKAY and is lost.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the
       fabric domain, timed with the AHB-Lite input budget.
     - bench run ``fabric_reset`` (reset alone in mid-traffic, write and
       read-back in the first cycle after release)
   * - 5
     - ``rst_n`` falls 300 ps after an edge while a port's valid and
       ready are high. The ready flip-flop holds 1 until the next edge,
       where the agent counts the transfer as accepted, and the reset
       drops it.
     - serious
     - The asynchronous assertion of ``rst_n`` forces every ready
       output, ``wake_valid`` and ``arm_rsp_valid`` low at once, bounded
       by a maximum delay.
     - bench run ``core_reset`` (mid-cycle assertion under traffic on
       every port, access in the first cycle after release)
   * - 6
     - A 2-entry slice input FIFO against a 4-cycle credit loop cuts the
       rate to about 2.7 lookups per cycle.
     - serious
     - Each bank's input FIFO in the slice holds 4 entries.
     - bench run ``workload``, FIGURE lookups_per_kcycle of at least 4,500
   * - 7
     - Registering ``wake_vec`` on both sides of the slice edge sets the
       ready bit at edge 8 and costs 1,024 flip-flops.
     - minor
     - The slice's ``wake_vec`` registers feed the four-input OR in front
       of the ready bitmap directly, with about 150 ps left to the slice.
     - bench run ``latency`` (FIGURE lines), flat timing of the wake path
       in both orientations
   * - 8
     - A double-bit error in set S and ten lookups of other lines in S
       count ten errors and raise the interrupt ten times.
     - minor
     - A double-bit error is handled like a hit without a wake, and its
       write-back clears the slot.
     - bench run ``ecc`` (one double error, ten lookups of its set, count
       of one)
   * - 9
     - A static error-injection setting corrupts every arm until software
       clears it.
     - minor
     - An AHB-Lite write arms a one-shot that marks exactly the next arm
       with a flip field, and a done flag returns.
     - bench run ``ecc`` (single and double injection, one arm each,
       counters agree)
   * - 10
     - Scan ports have no external delay, so shift-mode paths from
       ``scan_in`` and to ``scan_out`` are unconstrained.
     - minor
     - The constraints give the scan ports input and output delays in
       shift mode on the clock of their chain.
     - early sign-off run of each level in shift mode
   * - 11
     - 40 queues of 2 entries with load-enable multiplexers are about
       8,800 cells, which puts the spine near 19,000.
     - minor
     - Queue entries are clock-gated, and the estimate is restated at the
       first synthesis.
     - the top's cell count at the first synthesis
   * - 12
     - M6 straps fed only where the top's M7 straps cross them drop about
       0.55% in neither level's analysis.
     - minor
     - The top's M7 strap pitch over the slices is fixed, and the slice's
       drop analysis feeds its M6 straps only at those positions.
     - the slice's sign-off drop run with those sources, and the top's
   * - 13
     - Arm P waits in a slow bank and arm Q of context 7 goes to an idle
       bank. A device write hits Q's monitor, and context 7 is handed off
       before Q's response, which must wait for P's. The scheduler then
       puts the context to sleep with its monitor gone.
     - serious
     - A context is withheld from the handoff while an arm or disarm of
       it is in flight. Its ready bit is still set on time.
     - bench run ``order`` (wake never offered before the context's arm
       response), message model
   * - 14
     - After one double-bit injection the crossing toggle is 1 on both
       sides. A reset of one domain alone returns its copy to 0, the
       other side sees an edge and marks a real arm.
     - serious
     - The injection crosses as a level request and acknowledge that
       idle at 0. A reset of either domain cancels a request and never
       creates one.
     - bench runs ``core_reset`` and ``fabric_reset`` (no injection after
       a reset alone)
   * - 15
     - The trigger kind is stored but has no part in a hit, so a host read
       of a line consumes a monitor meant for device writes.
     - serious
     - The snoop types and the four trigger kinds are defined, and Match
       and the spill search fire a monitor only for a lookup of a kind
       that it names. Other lookups leave it armed.
     - bench run ``order`` (every kind against every lookup class),
       message model
   * - 16
     - A disarm racing a write returns the same status whether the
       monitor was removed or had already fired, so the scheduler cannot
       tell whether a wake is pending.
     - serious
     - The response status is 3 bits wide, and a disarm answers REMOVED
       or NOT_ARMED. After NOT_ARMED a wake may still be pending.
     - bench run ``disarm``, message model

3 Review of revision B
======================

Revision B, the corrected-error record made in release 1.2 as an ECO on
the routed tops (Multihull-DBU Implementation Plan, section 6), was
reviewed by one reviewer with the requirements and the plan, reading the
implemented RTL, constraints and floorplan checks. The five findings below
were all taken. They are given as they stood for the ECO, and their status
in release 1.3, which has revision B in the RTL, follows the table.

.. list-table:: Revision B review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The spine's four core-clock chains hold 1,657 flip-flops each. With
       the 24 new flip-flops at the end of one chain, the lengths differ
       by 24 and the floorplan check's chain item fails at a spread above
       one.
     - serious
     - Six new flip-flops at the end of each core-clock chain. Six is
       even, so each chain keeps its parity and its tail inverter.
     - floorplan check and scan shift simulation on each grade's ECO'd
       top
   * - B2
     - The frozen SDC bounds the snapshot crossing and drops its hold
       check only for ``u_counters.snap_count_q*`` and
       ``u_counters.snap_record_*``. A copy named otherwise is timed as a
       plain ``clk`` to ``hclk`` path. At 1.2 GHz the ``clk`` edge at
       2,499.9 ps and the ``hclk`` edge at 2,500 ps are 0.1 ps apart, so
       all 12 bits fail setup, and the crossing check reports an unlisted
       crossing.
     - serious
     - The copy is named ``u_counters.snap_record_corrected_*``, and each
       ECO configuration lists it in the snapshot's crossing entry.
     - crossing and slack checks of both ECO'd tops, flat timing of both
       grades
   * - B3
     - The top's design description names the locked RTL and bench, so
       the RTL check finds ``rdata_q`` different on a read of ``ID`` or
       0x01C, and the locked bench fails on the ECO'd netlist, since it
       expects ID 0x4442_5501 and 0 at 0x01C.
     - minor
     - Each ECO has its own design description naming the patched RTL,
       bench and model in the build folder, with the same 12 runs.
     - bench, gatesim, equiv and rtl checks of both ECO configurations
   * - B4
     - Releases 1.0.1 and 1.1 are still rebuilt and signed off from this
       tree, against a specification that would give ID 0x4442_5502 and
       list 0x01C, which their locked bench contradicts.
     - minor
     - The register table has a revision column (A: ID 0x4442_5501,
       0x01C unmapped; B: ID 0x4442_5502, ``ECC_CORRECTED``).
     - the interface specification, section 6, read against both
       benches; each bench passes on its own revision
   * - B5
     - A read of a snapshot register is accepted at ``hclk`` edge H0
       with ``CORE_READY`` at 1, and ``rst_n`` falls 0.1 ns later. The
       snapshot copies clear at most 1.88 ns after H0 and reach
       ``rdata_q`` between H0 + 1.0 ns and H0 + 2.77 ns, across the
       capture edge at H0 + 2.5 ns, so the read can complete OKAY with
       some bits old and some cleared. Revision A has this fault.
     - minor
     - In revision B a read of a core-side register whose wait state
       sees the core reset asserted completes with an ERROR response.
     - revision B bench, a core reset in the wait state of a counter
       read and of an ``ECC_CORRECTED`` read

Release 1.3 builds revision B from its RTL and lays the top out again
(Multihull-DBU Implementation Plan, section 7), so each fix either stands
in the RTL, the constraints or the sign-off configuration, or no longer
has a case to answer. The status of each finding is listed below.

.. list-table:: Revision B findings in release 1.3
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Status in release 1.3
     - Covered by
   * - B1
     - No case. The placement stitches the spine's flip-flops into four
       core-clock chains of equal length, now 1,663 each, and each ends in
       an inverter. No flip-flop is added at the end of a chain.
     - the scan chain report, ``scan-sim`` and the floorplan check's
       chain item, which passed in both grades in run 049
   * - B2
     - Fix stands. The RTL names the copy
       ``u_counters.snap_record_corrected_*``, which the top SDC's
       snapshot bound (``u_counters.snap_record_*``) covers, and the top's
       sign-off configuration lists it in the snapshot's crossing entry.
     - crossing and slack checks of the top's sign-off and flat timing,
       which passed in both grades in run 049
   * - B3
     - No case. The top's design descriptions name ``rtl/`` and ``tb/``,
       which hold revision B, and the ECO's own descriptions have left the
       tree.
     - bench, gatesim, equiv and rtl checks of the top's sign-off, which
       passed in both grades in run 049
   * - B4
     - No case. Releases 1.0.1 and 1.1 are built from their own commits
       (7f292ac and fd9b18f), whose bench is revision A's. The register
       table keeps its revision column.
     - the interface specification, section 6
   * - B5
     - Fix stands, now in the RTL. A core-side read whose wait state sees
       the core reset completes with ERROR.
     - the ``core_reset`` run of the bench, a core reset in the wait state
       of a counter read and of an ``ECC_CORRECTED`` read, which passed in
       the top's sign-off of both grades in run 049

The top's sign-off of run 049 ended in FAIL in both grades, on its levels
check alone: the slice's sign-off report in those working clones was made
before revision B's RTL files changed, although the slice itself is
unchanged. Every other check of the top's sign-off passed.

4 Review of release 1.4
=======================

The plan of release 1.4, which lowers the unit's power by clock gating
(Multihull-DBU Implementation Plan, section 8), was reviewed by one
reviewer who had only the requirements and the plan. The five findings
below were all taken, and the plan was changed as each fix says.

.. list-table:: Release 1.4 review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Context 3 arms line L into set s, way 0, and a core reset is
       applied alone. An SRAM enabled only for lookups, arms and reads is
       never enabled by the sweep, so row s keeps the slot. A snoop to L
       in the first cycle after the ready outputs rise hits and wakes
       context 3, although a core reset clears every monitor. A disarm's
       write-back has the same gap.
     - serious
     - An SRAM is enabled in every cycle in which the pipeline reads or
       writes it, the reset sweep, disarms and write-backs included, and
       in no other cycle (Implementation Plan, section 5.4).
     - the bench's ``core_reset`` run (a core reset in mid-traffic, then
       an armed line looked up in the first cycle after reset) and its
       ``disarm`` run, on the RTL and both netlists, and the power check
       ``bank_sram_sweep``
   * - P2
     - The slices are clocked about 40 ps before the spine, which gives
       every slice-to-spine path that much more flat slack than its
       budget. Balanced to within 10 ps with the budgets unchanged, a
       boundary path that signs off in the slice at +19.5 ps times at
       about +10 to +30 ps flat, against the bar of +26.5 ps, and no
       repair target holds the slice's internal paths to the flat bar.
     - serious
     - Each grade's slice is repaired until its internal paths meet that
       grade's flat bar. The offset is chosen from the flat boundary
       paths, balanced where they allow it, else kept at a stated figure
       that the top's SDC types and an own check holds to within 5 ps.
       Release 1.4 aims to balance it, since the boundary paths keep more
       than 60 ps, but its layouts left the slices 16.7 ps (1.125 GHz)
       and 14.5 ps (1.2 GHz) ahead. Release 1.4.1's layouts have them
       8.1 ps and 3.8 ps behind the spine, within the 10 ps.
     - flat timing of both grades, with the offset and the boundary
       paths' slack in run records 053 to 055, 057 and 058, the cause of
       release 1.4's offset in run 056, the slice ECO's internal and
       input margins, and ``slice-tree-estimate``
   * - P3
     - A mutant ties an SRAM enable to 1, a payload register's valid
       qualifier to 1, or a gate's enable to 1 on a group whose D input
       already holds its next state. Every port shows the same
       transfers, so every run of the locked bench passes, the mutant
       survives, and the bench cannot gain a test.
     - serious
     - A bench file of its own, beside the locked ones, asserts each
       enable that serves power alone. A mutant that no port can show is
       caught there or proved equivalent. The lock stays, so that a power
       change cannot alter the bench it is judged by.
     - the power checks and their self-test, in which each check fails
       on its own mutant (Verification Plan, section 9)
   * - P4
     - Inside the slice ``rst_n`` is an input pin. A gate open during
       reset would take its enable from that pin, which the enable rule
       forbids, so every register that carries the reset stays ungated.
       If the spill entries carry the reset, about 5,000 flip-flops, the
       largest group that holds in most cycles, stay clocked and the 15%
       target is at risk.
     - minor
     - Only control state carries the reset. Payload registers are not
       reset and are gated, and a gate of a reset group takes its reset
       from a register inside its level (Implementation Plan, section
       5.2).
     - the spill keys, unreset and gated, the four-state run
       (``xcheck-final``, no control output unknown after reset), the
       bench's core reset runs, and ``gate-enables``, which fails on a gate
       whose enable starts at an input pin such as the slice's ``rst_n``
       (run 059; release 1.4.1's netlists pass, and release 1.4.2's
       release runs pass it, run 061)
   * - P5
     - The plan named 9 cycles as the latency to keep, which reads as a
       limit with room below it. A designer who gets a gate's enable a
       cycle early by adding a stage moves ``wake_valid`` and fails the
       locked runs.
     - minor
     - The latency is release 1.3's measured 9 edges from acceptance for
       every port and bank, with no spare cycle (Implementation Plan,
       section 8).
     - the bench's ``latency`` run, ``wake_latency_max`` and
       ``wake_latency_min`` of 9 and 9
