.. ============================================================================
.. verification.rst : test plan of the top-level testbench
.. ============================================================================

==================================
Multihull-DBU Verification Plan
==================================

1 Testbench
===========

The testbench ``dbu_tb`` drives every port of one ``dbu_top`` instance,
named ``dut``, and checks what it sees against a reference model written
from the Multihull-DBU Interface Specification. The model is the package
``dbu_ref_pkg``. The bench reaches the design only through its ports,
overrides no parameter, uses no foreign-language call and writes no file.
The ``ecc_slots`` run also corrupts stored slots through a package that
the SRAM model reads (section 2.5).

A run is selected with ``+test=NAME`` and may take ``+seed=N``. The core
clock period is read from ``+period_ns`` (0.8888 ns at sign-off). The fabric
clock runs at 2.5 ns with a phase offset of 0.37 ns, so its edges drift
across every phase of the core clock. Inputs change a quarter of a period
after the clock edge, and outputs are sampled at the edge. ``+trace`` prints
every transfer at the ports with its edge number. A run ends with ``BENCH
PASS``, or with ``BENCH FAIL`` after the mismatches it found, and a
watchdog ends a run that hangs.

Every run starts with both resets asserted. No output is judged before
``rst_n`` has acted, so a run also holds from an unknown or random start
state, as in gate-level simulation. The bench keeps its own random number
generator and gives the same stimulus in any simulator.

The bench raises ``rst_n`` between two ``clk`` edges, away from both, and
counts the edges that follow from 1. At every release in every run, the
first ready output seen high must be seen at edge 265 and at no edge
before, which is the window of the Multihull-DBU Interface Specification,
section 5.1 (ready outputs high after edge 264).

Each run compiles from the RTL file list (``rtl/dbu_pkg.sv``, the other
packages, ``rtl/*.sv``), the SRAM and clock-gate models in ``sim/`` and the
two bench files, with a time scale of 1 ns / 1 ps.

2 Reference model
=================

2.1 Monitors and arm responses
------------------------------

The model holds every monitor by line and context, in the table of its bank
and set or in the spill buffer of its slice. Arm and disarm responses are
checked in acceptance order, each against the context of the oldest request
in flight. No more than 8 requests may be in flight at an acceptance.

Where the specification leaves an order free, the model allows every
outcome and then follows the one seen. A lookup accepted before the
response of an arm may reach the bank on either side of it, so each
monitor that such a lookup can fire counts as possibly gone. A request to
the other bank of the same slice that overlaps an arm may take or free a
spill entry on either side of it, so each one widens the spill bounds by
one entry. An arm must then answer ARMED when the set can have a free way,
ARMED_SPILL when the set can be full and the spill buffer can have a free
entry, and REFUSED when the set can be full and the spill buffer can be
full or is disabled. A disarm must answer REMOVED when the monitor is
surely held, NOT_ARMED when it is surely not, and either when a racing
lookup may have fired it. REMOVED cancels the monitor's wake, and
NOT_ARMED makes it certain.

2.2 Wakes
---------

Each monitor that a lookup fires, or may fire, adds one firing to its
context. The firing carries the earliest edge at which it can set the ready
bit, which is the lookup's acceptance edge plus 7. A firing is certain when
the lookup was accepted at or after the edge of the arm's response and no
disarm or kind update of the monitor is in flight.

The checks on the wake port are listed below.

.. list-table:: Wake checks
   :header-rows: 1

   * - Check
     - Rule
   * - Cause
     - The k-th handoff of a context needs k firings of it that can precede
       that handoff. A monitor fires at most once, so a second wake from
       one monitor fails here.
   * - Offer
     - A context is offered only with one more firing than handoffs so
       far, and never while an arm or disarm of it is in flight.
   * - Settling
     - When all firings that can precede a handoff are needed, all of them
       have happened by then. Later arms see those monitors gone.
   * - No lost wake
     - At the end of a run every monitor still armed is fired by a lookup
       of a kind that fires it. With ``wake_ready`` high until the port has
       been idle for 40 cycles, each certain firing must have a handoff
       after its earliest edge.

2.3 Arm port and arbitration
----------------------------

At every edge with 8 requests in flight after the responses of that edge,
``arm_ready`` must be low. The bench also keeps, for each observed port, the
longest run of cycles with its valid high and its ready low, and for the arm
port the longest run of cycles with requests in flight and no response. The
``order`` run holds these waits to 32 cycles while all six sources contend
for one bank. The interface specification, section 3.3, bounds them at 11
cycles for a port and 22 for the arm port with no other arm in flight,
because the arbiter takes each source once in 12 cycles when every
operation holds the bank for two. A source that the arbiter passes over
waits for the whole stream of the others, which in that run is 96 lookups
or more.

2.4 Counters and registers
--------------------------

The model counts lookups, handoffs and arm responses as section 6 of the
specification defines them. A snapshot is compared counter by counter with
the model's values from 16 edges before the write to ``SNAPSHOT`` up to the
edge at which ``SNAP_BUSY`` was seen clear. While the unit is quiet, a
snapshot must equal the model's counts exactly. The error counters
(``COUNT6``, ``COUNT7``) and ``ECC_RECORD`` are predicted by the runs that
inject errors, which space the operations on the affected set so that no
bypass hides a read. Elsewhere they must stay zero.

2.5 Slot corruption
-------------------

The SRAM model in ``sim/`` declares the package ``fakeram_backdoor_pkg``,
which every instance of the model reads, so the bench can reach the stored
slots without naming an instance. This also holds in the gate-level runs,
where the SRAMs sit in the netlists under flattened names. The bench fills
a batch of requests and then raises ``posted``. At the next clock edge with
``ce_in`` low, each instance that has not yet served the batch searches
both halves of its 256 rows for every key, XORs the mask into each 64-bit
half whose bits 43:0 equal the key, and reports the hit. The bench waits
until all 16 SRAM models have served the batch, and fails unless every
key was found exactly once. The package variables are listed below.

============ ======== ======================================================
Variable     Set by   Meaning
============ ======== ======================================================
``posted``   bench    batches posted, compared by each instance with the
                      last batch it served
``count``    bench    requests in the batch, at most ``BATCH`` (64)
``key``      bench    bits 43:0 of the slot as stored (context, tag, valid)
``mask``     bench    bits to invert in the 64-bit half
``hits``     models   halves in which the key was found
``place``    models   instance, row and bits of the half found
``served``   models   instances that have served the batch
============ ======== ======================================================

Every variable starts at zero, so a random start of a gate-level run
applies nothing, and without a request the model behaves as before. The
bench posts only when no request is queued or in flight and at least 12
cycles have passed since, because a read-modify-write in flight would write the
old row back over the corruption.

The bench keeps its own copy of the slot layout, given below, rather than
the design's package, so a layout that differs makes the search miss its
key. Ways 0 and 2 sit in bits 63:0 of SRAM a and SRAM b, and ways 1 and 3
in bits 127:64.

======== =====================================================
Bits     Field
======== =====================================================
0        valid
35:1     tag, line address bits 45:11
43:36    context
45:44    trigger kind
56:46    reserved, zero
62:57    Hamming check bits 0 to 5
63       overall parity
======== =====================================================

3 Runs
======

The runs are listed below with what each one checks and the review finding
or ordering case (section 4 of the specification) that it covers.

.. list-table:: Runs of the testbench
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Checks
     - Covers
   * - ``latency``
     - An arm and one lookup of it, uncontended, from each observed port
       to each bank, for a monitor in the table and one in the spill
       buffer (80 cases). The wake must be offered 9 edges after
       acceptance and the arm answered 9 edges after acceptance. Prints
       the latency figures. Then, for each observed port, 47 lines that
       give every address bit both values (a random line and each of its
       46 one-bit neighbours) are armed and looked up on that port, and
       each must wake its context once.
     - Review finding 7, sections 3.1 and 3.3
   * - ``workload``
     - 256 contexts armed, then 2,000 cycles with all five observed ports
       valid in every cycle, random addresses and about 3% of lookups aimed
       at armed lines, with each woken context armed again on a new line.
       Prints the throughput figure.
     - Review finding 6, hit and re-arm of one context
   * - ``spill``
     - In each slice, twice, both sets full and every spill entry used,
       even entries by one bank and odd ones by the other (the banks swap
       in the second round), then one REFUSED arm for each bank. Each
       spilled monitor is looked up one tag or index bit away, updated in
       place to a new kind (ARMED_SPILL, and a lookup of the old kind only
       must not fire it) and disarmed with a context one bit away
       (NOT_ARMED). Every fourth entry is disarmed (REMOVED), and every
       other monitor must fire once. The contexts (0x01 to 0x80, their
       complements, 0x00, 0xFF and other patterns) give every context bit
       both values in wakes from every way and every entry of every
       slice. Then, in each slice, pairs of arms to full sets of both banks
       behind an update that stalls one bank, with 0, 1, 2, 3 and 6 free
       entries. Over the 0 to 2 updates placed between them in either
       order, both banks insert in the same cycle at every free count. As
       many arms as there are free entries, up to two, must spill, and
       only those fire. Also a spilled monitor looked up by a snoop and a
       device write 0 to 4 cycles apart, in both banks of a slice, fires
       once. The spill buffer one entry short of full, then two arms to
       full sets of both banks in consecutive cycles, in each order, give
       one ARMED_SPILL and one REFUSED, and only the spilled one fires.
       Also a full buffer, a disarm that frees an entry, a kind update in
       the spill buffer, ``CTRL.SPILL_EN`` cleared and set, and one lookup
       that clears a table and a spill monitor of one line in the same
       cycle. Last, the cases P1, P2 and P4 of section 3.1 in banks 1
       and 6.
     - Review findings 1 and 2, both banks spill, a refused arm, a spill
       entry freed and an arm that needs one
   * - ``disarm``
     - REMOVED and NOT_ARMED for an armed line, a line never armed,
       another context and a monitor already fired. Arm, disarm, arm,
       disarm back to back. Kind update. Disarms racing a firing lookup at
       offsets of -3 to +3 cycles, with either outcome checked for its
       wake. Twelve arms behind a busy bank, never more than 8 in flight.
       Near misses: four ways and a spilled monitor in one set of each bank,
       and lookups of every line one tag or index bit away from each of
       them, the port turning with the bit, must wake nothing. Disarms of
       lines one bit away and of contexts one bit away answer NOT_ARMED. An
       arm of a tag one bit away in the full set must spill
       (ARMED_SPILL), not update a way. Each monitor then fires once.
     - An arm and a disarm of one line, a disarm and a lookup
   * - ``ecc``
     - A double-bit injection, ten lookups of its set, one count, one
       record and one interrupt, RW1C of ``IRQ_STATUS``. A second double
       injection followed by two more arms in the set, where only the
       marked arm is lost. A single-bit injection counted on each read
       until an arm writes the row back. A marking used by an update.
       Writes to ``INJECT`` of 0, of 3 and while busy. Then a double error
       in each bank, in sets 0x00 and 0xFF for even banks and 0xA5 and
       0x5A for odd ones, with ``ECC_RECORD`` and ``COUNT7`` read back
       after each. Last, a single error in every way of every bank. The
       injection inverts tag bit 0, so the line as stored and the 34 lines
       one tag bit away from it must not fire the monitor, and its own
       line must fire it after correction. All 36 reads count the error.
     - Review findings 8 and 9, a double-bit error, section 6
   * - ``ecc_slots``
     - Single errors in 16 rounds. Each round arms ways 0 to 3 of 8 sets
       in every bank and then gives one way of every set at a time a
       single-bit error through the SRAM model (section 2.5). Over the run
       each of the 64 bits of a slot holds an error in every way of every
       bank twice (4,096 errors). In one case the set is read by a lookup
       of the line, which must wake the context exactly once, and in the
       other by a disarm, which must answer REMOVED. Where the slot as stored differs
       from the monitor, that form is read first and must not find it.
       The line one tag bit away must wake nothing, a lookup of a class
       that fires only the stored kind must wake nothing, and a disarm of
       the stored tag or context must answer NOT_ARMED. ``COUNT6`` must
       count every read. Then 44 double errors, every bit once (bit p with
       bit 63 - p) and 12 pairs inside and across the fields (context,
       kind, check bits, reserved bits, parity, tag and valid), each in
       one way of a full set. The set is read by a lookup of the line, an
       arm of a new line that must take the freed way (ARMED), a disarm
       (NOT_ARMED) or a lookup of another line. No wake, ``COUNT7`` one
       higher, ``COUNT6`` unchanged, ``ECC_RECORD`` with the global bank
       and set, and ``IRQ_STATUS`` set. ``ahb_irq`` must stay low with
       ``IRQ_EN`` at 0 for the first 22 pairs and be high with it set for
       the others. With ``ECC_DOUBLE`` pending, ``IRQ_EN`` set, cleared
       and set again moves ``ahb_irq`` with it, a write of 0 leaves
       ``IRQ_STATUS`` set and a write of 1 clears it.
     - Section 3.6 at every bit of a slot and every decoder, section 6
   * - ``ahb``
     - Every register's reset value, read-only and unmapped addresses,
       ``CTRL`` fields, ERROR for every size other than a word, transfers
       with HREADY low, HTRANS IDLE or HSEL low that must not write, the
       counters against the model when quiet and under traffic, ERROR for a
       counter read while ``SNAP_BUSY``, and ERROR for core-side registers
       while the core is in reset and while it sweeps. Two snapshots of a
       quiet unit around known events must differ by exactly those events,
       and a read of ``SNAPSHOT`` between them must leave the counters as
       they were. A counter read whose address phase falls in the data
       phase of the ``SNAPSHOT`` write must give ERROR. Pipelined write and
       read of ``CTRL``.
     - Section 6
   * - ``core_reset``
     - ``rst_n`` falls mid-cycle under traffic on every port. Ready
       outputs, ``wake_valid`` and ``arm_rsp_valid`` must fall within 1 ps,
       and no transfer may complete while it is low. Requests presented
       in the first cycle after release are held until ready rises at
       edge 265 (section 1), and are then served. Fabric registers keep
       their values. After a served double injection, and after a pending
       one, a core reset must leave later arms unmarked.
     - Review finding 5, section 5.1
   * - ``fabric_reset``
     - ``hresetn`` asserted alone under core traffic with an interrupt
       pending and the spill buffer disabled. Fabric registers return to
       their reset values, ``SPILL_EN`` returns to 1 for the core, and core
       traffic stays correct throughout. A write in the first ``hclk``
       cycle after release is read back. After a served injection, and
       after a pending one, a fabric reset must leave later arms
       unmarked.
     - Review finding 4, section 5.2
   * - ``order``
     - An arm to an idle bank, alone and queued behind seven slow arms to
       a busy bank, and a device write to its line in every cycle from the
       edge after its acceptance to the edge of its response. The wake
       must not be offered before the response, is offered in the cycle
       after it, and the context wakes once. Every
       trigger kind against a device write and each snoop type, with the
       monitors that did not fire fired later. Round-robin order of five
       held wakes. Two wakes of one context one cycle apart across its
       handoff. Three contexts on one line. Lookups accepted one edge
       before, at and after the edge of an arm's response. Round-robin
       order from every position: one context is woken alone and held in
       the wake output register while the others are woken, then all are
       taken in turn from the one after it. This is done with all 256
       contexts from two starting points, and for each group of 16
       contexts with a context of that group behind the held one, which
       must wait for those after it. Sixteen arms
       and their disarms, alternating between a bank kept busy by lookups
       from every port and idle banks, so that the banks answer out of
       acceptance order. The limit of 8 in flight must be reached. Then, for each
       bank, all six sources contend for it: 24 lookups from each port,
       every third one hitting, and six arms with their disarms. No
       source may wait more than 32 cycles, every port must have been held
       by a full queue to the bank, and every hit must wake its context
       once. Also case P3 of section 3.1, a lookup that clears a way
       followed by an arm to the same set.
     - Table 2.6, a wake while an arm is in flight, a wake and a handoff
       in one cycle, a lookup and an arm of one line, section 3.4, section 2.3
   * - ``random`` (seeds 1 and 2)
     - 2,400 cycles of random lookups of missing, armed and crowded lines
       on all ports, arms, re-arms, kind updates and disarms that race
       them, and ``wake_ready`` at random, in four phases of rising load.
       Every response and wake is checked by the model.
     - Two lookups of one line, all racing cases

Two mutants of the decoder's compare (``names_bit_below``) had survived
the earlier draws of the sign-off, one with syndrome bit 2 inverted in the
key compare of way 0 in bank 1 of the slice, and one with bit 5 of the
data position inverted in the line compare of way 1 in bank 0 of slice 0.
Both were caught by ``ecc_slots`` in the sign-off's mutant runs on commit
1e80a97, which caught 30 of 30 mutants (20 of 20 in control logic) at the
slice and 28 of 30 (20 of 20) at the top. The top's two survivors lie
outside the error correction. Each of the two changes, made by hand in
the shared function of a copy of the RTL and so in every decoder, fails
``ecc_slots``, and the unchanged copy passes. The ``ecc`` run fails on the
first change only.
The sign-off's gate-level runs on the same commit passed every run,
``ecc_slots`` among them, on the synthesized and final netlists of both
levels from all four starts. The release run of release 1.0.1 (runs 036 and 037)
gave the same mutant counts and gate-level results.

3.1 Cases from the protocol models
----------------------------------

The Multihull-DBU Protocol and Pipeline Models, section 5, lists the
counterexample that each model gave with one of its rules removed. Each of
them is a directed case of the bench, as listed below. M1 and M2 come from
the message model and P1 to P4 from the pipeline model. Distances are
counted at the bank. An uncontended arm, disarm or lookup is read there 4
edges after its acceptance, so the cases place their requests by
acceptance edge, and a run prints a note when a request was not accepted
at the edge meant.

.. list-table:: Cases from the protocol models
   :header-rows: 1
   :widths: 7 27 10 56

   * - Case
     - Counterexample
     - Run
     - Check
   * - M1
     - A wake reaches a context before the response of its arm.
     - ``order``
     - Device writes to the armed line from the edge after the arm's
       acceptance to the edge of its response, for context 1 (WRITE) alone
       and for context 230 behind seven older arms, whose response came
       20 edges after acceptance in the last run. No offer before the
       response, the first offer in the cycle after it, and one wake in
       all.
   * - M2
     - A disarm of a spilled monitor answers NOT_ARMED and leaves it
       armed.
     - ``spill``
     - In the spill sweep every fourth spilled monitor is disarmed and
       must answer REMOVED, and the lookup that then fires every other
       monitor of the sweep wakes nothing for it.
   * - P1
     - A second arm of a spilled line and context misses the entry that
       the first one takes at the same edge and takes a second one.
     - ``spill``
     - A line and context armed twice in a full set, the arms 1 and 2
       cycles apart at the bank. Both answer ARMED_SPILL, and with the
       slice's buffer empty before, 22 more arms then spill and the next
       one is refused. The disarm answers REMOVED, a lookup wakes
       nothing, and one more arm spills before the next is refused. Two
       lookups of a spilled line 2 cycles apart give one wake (the lookups
       0 to 4 cycles apart in the same run).
   * - P2
     - An arm one cycle behind a disarm that frees the only entry is
       refused.
     - ``spill``
     - With the buffer full, a disarm of a spilled monitor and an arm to
       the full set one cycle behind it at the same bank answer REMOVED
       and ARMED_SPILL, and the next arm is refused. With one entry free,
       arms to full sets of both banks in consecutive cycles give one
       ARMED_SPILL and one REFUSED, and only the spilled one fires.
   * - P3
     - An operation one cycle behind a write to its set reads the row
       without that write.
     - ``spill``, ``order``
     - The spill sweep arms the four ways of a set back to back, so that
       two arms meet the bank one cycle apart, and each way must fire
       once. In the ``order`` run a lookup clears way 0 or way 2 of a set
       in banks 0 and 5, and an arm to the same set follows it one cycle
       later. The arm answers ARMED, the hit wakes once, a second lookup
       of the cleared line wakes nothing more, and the new monitor wakes
       once.
   * - P4
     - A lookup one cycle behind an arm that spills its line misses the
       new entry.
     - ``spill``
     - A lookup 1 and 2 cycles behind an arm that spills its line, and
       one more lookup after the response, give one wake in all. Two
       lookups of a spilled line 0 to 4 cycles apart give one wake. A
       lookup 1 and 2 cycles behind a disarm of a spilled monitor gives
       REMOVED and no wake, or NOT_ARMED and one wake.

The pipeline model also settled a point that section 4 of the
Multihull-DBU Interface Specification now states. A spill entry freed by a
write-back is free from the next edge, so the arm of case P2, which
allocates one edge after the disarm's write-back, must take it. An arm
that allocates at the same edge as the write-back does not see the entry.
No run places that alignment exactly, and the model allows either answer
there.

Each check of these cases was seen to fail at least once on a copy of the
RTL with one rule broken, such as the row bypass, the spill search against
the next state, the allocation from the present valid bits, the clear
bypass of the spill match or the wake withholding. Section 5 names the one
fault that the cases do not catch.

4 Figures
=========

Two runs print figures for sign-off, as listed below.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Limit
   * - ``lookups_per_kcycle``
     - ``workload``
     - Lookups accepted on the five observed ports in a window of 2,000
       cycles that starts 200 cycles after the traffic, per 1,000 cycles
     - at least 4,500
   * - ``wake_latency_max``, ``wake_latency_min``
     - ``latency``
     - Edges from acceptance to the first edge with ``wake_valid`` high
       for that context, uncontended, over all ports and banks
     - at most 9, and equal

5 Decisions and limits
======================

The bench takes some values and readings that the specification leaves
open, as listed below.

.. list-table:: Decisions taken by the bench
   :header-rows: 1

   * - Subject
     - Decision
   * - Busy snapshot, pipelined
     - A counter read whose address phase falls in the data phase of the
       ``SNAPSHOT`` write is taken to follow the write, so it must give
       ERROR.
   * - Fairness bound
     - The specification gives no bound on a source's wait at a shared
       bank. The bench allows 32 cycles, derived in section 2.3.
   * - Reserved register bits
     - Read as zero, so ``CTRL`` written with all ones reads 3.
   * - Requests in flight
     - A request whose response is presented in the same cycle no longer
       counts toward the limit of 8.
   * - Injection marking
     - Only an arm uses the marking, and the runs keep disarms away from a
       pending injection.
   * - Injection and core reset
     - A pending injection cancelled by a core reset leaves ``INJ_BUSY``
       clear.
   * - Busy snapshot
     - A counter read started right after the write to ``SNAPSHOT`` must
       give ERROR, which holds because the request and its
       acknowledgement each cross two synchronizer stages.

Assertions in the design
------------------------

The RTL carries immediate assertions in the bank (the way and spill
matches are one-hot at most, the spill-found flag agrees with the spill
match, and a line is never in the table and the spill buffer at once)
and in each bank's request FIFO (a push never finds it full, because the
spine sends only against credits). They are written inside the
deasserted reset, but the reset synchronizers and the distributed reset
of the banks start from random values in the gate-level runs of the
sign-off, so on the first edges they read unrelated register values.

The bench therefore turns every assertion of the design off at time
zero (``$assertoff``) and on again (``$asserton``) once both resets have
been held for four fabric clock cycles, just before the core reset is
released. From then on they check every cycle of every run, through the
later core and fabric resets too, which the assertions' own reset terms
cover. This enable was added after the RTL freeze, as was the request
FIFO's assertion, which had been removed for the same reason; the
failing gate-level runs of the top's sign-off (run record 024) allow
both changes. Neither changes the netlist.

The bench has these known limits.

* A lookup accepted before an arm's response may fire the new monitor,
  however early it was accepted, because the specification leaves that
  order free. Such monitors are checked loosely until a later lookup,
  disarm or handoff settles them, so a spurious early wake of a re-armed
  line can pass. The directed runs arm fresh lines to avoid this.
* The spill bounds are kept for each arm alone. Two overlapping arms to
  the two banks of a slice that both answer ARMED_SPILL for the last free
  entry pass the model, and only the ``spill`` run checks that case
  exactly.
* The error counters are not predicted under random traffic, and no run
  injects errors into the spill buffer, which has no error correction.
* The ``ecc_slots`` run corrupts slots through the SRAM model, so it
  tests the decoder and the error events at every bit of a slot but not
  the ``INJECT`` path, which the ``ecc`` run covers for tag bits 0 and 1.
  Corruption is applied only while the unit is idle, so an error that
  appears between the read and the write-back of an operation is not
  tested. Three or more bit errors in one slot are not injected.
* The ``ecc_slots`` run of revision A's bench never leaves errors in two
  slots of one set at once, so the rule of the interface specification
  (section 3.6) that a read of a set with errors in both SRAMs counts
  once in ``COUNT6`` is not tested on revision A, whose bench is locked.
  Revision B's bench tests it (section 8).
* Each double-error pair is placed in one way of one bank, so a pair is
  not tested at every decoder as the single errors are.
* A lookup and a disarm always carry a valid bit of 1, so a slot whose
  valid bit is inverted is always met by a key that differs in that bit.
  The decoder's compare for a syndrome that names the valid bit while
  the rest of the key is equal cannot be reached from the ports.
* Whether both banks of a slice insert in the same cycle cannot be seen at
  the ports. The ``spill`` run places its pairs so that they do, which was
  confirmed once on the present RTL by a probe outside the bench, and a
  change of the bank pipeline can move that alignment.
* The requests of the cases in section 3.1 are placed by acceptance
  edge. That they meet the bank at the distances meant was confirmed once
  on the present RTL by a probe outside the bench, and a change of the
  path from the ports to the banks can move them.
* The specification leaves free the order of a lookup and an arm whose
  response has not been presented. A lookup one cycle behind an arm that
  spills (case P4) may therefore miss the new entry, and only a lost or a
  second wake fails. A copy of the RTL whose lookups miss a spill entry
  inserted in the same cycle passed the ``order``, ``spill``, ``disarm``
  and ``random`` runs. The ``spill`` run prints how many wakes the lookup
  behind the arm gave, which is 1 on the present RTL and 0 on that copy.
* Scan shift and ``test_mode`` are not exercised. ``scan_en``,
  ``test_mode`` and ``scan_in`` are held at 0, so the bench does not
  test the shorter release with the synchronizer bypassed. A copy of the
  bench with ``test_mode`` held at 1, run once outside the repository in
  ``core_reset`` and ``latency``, saw the first ready output at edge 263
  after every release, as the interface specification (section 5.1)
  gives.
* Every release of ``rst_n`` lies at least 5% of a period from a ``clk``
  edge, and every core reset holds ``rst_n`` low at two edges or more. A
  release within the recovery time of an edge, which may be taken one
  edge later, and a shorter reset pulse are not tested.
* That ``STATUS.CORE_READY`` sets after the ready outputs is checked only
  loosely: it must read 0 eight edges after a release (``ahb``) and 1
  once the ready outputs have risen.

6 Mutants without a port test
=============================

The top's mutant run of the release sign-off (run 033) drew 30 mutants,
and the bench caught 27. The sign-off replaces a survivor only when its
own proof shows it equivalent, and it left the three survivors undecided.
Two of them are proved equivalent to the RTL by ``make mutant-proofs``, as
listed below. No sequence at the ports can tell either of them apart from
the design, so the bench gets no new case for them. Survivor 28, a
constant bit of the decoder's field test, is caught by the ``ecc_slots``
run (section 3). In the release run of release 1.0.1 (run 037) the top's
draw left survivors 2 and 20 alone, and ``make mutant-proofs`` passed in
the own checks of the same run.

.. list-table:: Survivors proved equivalent
   :header-rows: 1
   :widths: 10 50 40

   * - Survivor
     - Change
     - Proofs
   * - 2
     - ``u_arm_order.entry_valid_q[7]`` stuck at 1 in the term
       ``entry_valid_q[e] & entry_routed_q[e]`` of ``waiting``
     - ``arm_order``
   * - 20
     - ``src <= 3'd5`` stuck at 1 in ``(src >= 3'd2) && (src <= 3'd5)``
       of ``kind_fires``, in the logic of ``u_slice0.u_bank0.mt_fires``
     - ``spine_sources``, ``bank_kind0`` to ``bank_kind3``

6.1 Method
----------

Each equivalence proof is a miter. The block and a copy of it with the
mutant get the same inputs and start from the same state, which is either
a cycle with the block's reset asserted or a state that meets the proof's
invariant. The all-zero start of the sign-off's own proof meets every
invariant below. The mutant copy is made from the RTL at each run by
``tests/proofs/mutant.py``, as a source change that acts as the stuck bit
of the draw. The RTL is read as the sign-off reads it, without the
design's assertions.

The proofs are k-inductions, run by SymbiYosys with Yices, of depth 2
except ``spine_sources`` at depth 3. Each asserts that the outputs of both
copies are equal in every cycle. For the induction to close, it also
asserts that every register of the two copies is equal except the ones
that the mutant may change, and the invariant on which the argument
rests. A proof passes only when its base case and its induction both
pass. An error, a time-out or an undecided induction fails it. The
time-out is 900 s for ``arm_order`` and 300 s for the others.

Release 1.4 clocks its payload registers through clock gates, so the
proofs run with ``multiclock on``. Every step of the model is then a half
period at most, and the clock is a free input. The clock gate cell is
modelled in ``tests/proofs/macros.sv`` as a latch that is open while the
clock is low, followed by an AND, as the cell is built. A gated register
therefore loads at exactly the edges that the cell passes. The base case
of depth 2 covers less than two clock edges under this model, which
reaches no launch in ``spine_sources_bad``, so that proof takes depth 3.
The bank's test enable is held low, since in scan shift every gated
register loads from its data pin and the request FIFO's held entries
take the idle bus. The arm order's test enable is free.

The project's equivalence checker was tried on the same mutants first (the
tools notes, section 5). On release 1.3's RTL ``make mutant-equiv`` proved
the mutant of survivor 2 equal to ``dbu_arm_order`` from reset with every
input of the block free, which needs no port register and no invariant.
On release 1.4's RTL, with the test enable held low, that run ends with no
answer (exit 2 after 559 s of its 600 s budget), so the target fails.
Tried again with the clock gates read as load enables and with either
other power-up rule of unreset registers, at 1,800 s, it ended the same
way after 1,000 to 1,131 s, and the checker's account of the open goals
names the answered and status bits of entry 7, which the invariant of
section 6.2 ties to the entry's valid bit (run 055). Tried once more for
release 1.4.1, the hint statements that would state that invariant were
read off the checker's own answers, but no form was found that names a
storage cell of either design, so the invariant could not be given
(tools/README.rst, section 5); the target stays pending. It
proves the read of kind 2 of survivor 20 equal to ``dbu_bank``; ``make mutant-equiv-selftest``
fails on the bad mutants of section 6.4 as it must. The reads of kinds 0,
1 and 3 are equal only behind the spine's lookup sources. On the bank alone
the checker finds them different. With the bank behind a wrapper that
sends only such lookups it gave no answer within 15 minutes, and proved
the read of kind 0 in 21 minutes; kinds 1 and 3 were not yet run that
long. SymbiYosys therefore still runs the bank's proofs and
``spine_sources``, a property rather than an equivalence, and runs
``arm_order`` too.

6.2 Survivor 2
--------------

The mutant makes entry 7 wait for its bank when it is routed and
unanswered but not valid. In every other state the term is unchanged. An
entry is routed only after it has been accepted, and it leaves the table
only once it has been answered, because an entry is presented when its
answer is there or arrives at that edge. A routed and unanswered entry is
therefore always valid, and both copies compute the same ``waiting``.

That an entry is accepted before it is routed is ensured by the arm port
register, which passes a request on one edge after its acceptance at the
earliest. The proof ``arm_order`` therefore takes ``dbu_port_in`` and
``dbu_arm_order`` wired as ``u_port_arm`` and ``u_arm_order`` are in the
top. The other inputs are free in every cycle: the port's enable, the
bank grants, the bank responses with their status, and the injection
request and setting. Free inputs cover every sequence that the arbiters
and banks can give, so leaving them out is sound. With the port
register's outputs free as well, the invariant fails two edges after a
reset, as a probe outside the target showed (a take without an acceptance
routes an entry that is not valid).

The invariant that the proof asserts on the original copy is listed below.

.. list-table:: Invariant of the arm path
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Condition
   * - ``table_shape``
     - ``count_q`` is at most 8. The valid entries are the ``count_q``
       entries from ``head_ptr_q``, and ``alloc_ptr_q`` follows them. The
       requests held in the port register are the last valid entries and
       are not routed, and ``route_ptr_q`` points at the first of them.
       An answered entry is routed. The skid entry is held only behind a
       held main entry and with ``ready_q`` low, and ``ready_q`` is high
       only with fewer than 8 entries.
   * - ``routed_valid``
     - Every routed, unanswered entry is valid.

The status of an unanswered entry is left out of the register equality.
At a reset edge the copies may load it differently, and it is written
again before it is read.

6.3 Survivor 20
---------------

The mutant makes sources 6 and 7 count as device writes in the kind table
of one bank. The table's result ``mt_fires`` is read only through the
fire terms of lookups. A lookup carries source 0 or 1 from the snoop
queue and 2 to 5 from the device-write queues, and source 6 is sent with
arms and disarms only. The argument is split into two proofs, listed
below.

.. list-table:: Proofs of survivor 20
   :header-rows: 1
   :widths: 18 34 18 30

   * - Proof
     - Block and cuts
     - Assumption
     - Result
   * - ``spine_sources``
     - ``dbu_top``, with the four slices, the 40 queues, the ready
       bitmap, the counters and the fabric registers cut, so that their
       outputs are free in every cycle
     - none
     - From the first edge on, each bank's request pins carry a lookup
       only with a source of 0 to 5.
   * - ``bank_kind0`` to ``bank_kind3``
     - ``dbu_bank`` with ``SPILL_DEPTH`` 23, as in the slice, and its two
       SRAM macros cut
     - While the bank's reset is low, a lookup on the request pins has a
       source of 0 to 5.
     - Both copies give the same outputs in every cycle.

The spine's proof holds for any contents of the queues. It rests on the
source classes that the top wires to each queue, on the single grant of
each arbiter and on the arm port's operation, which is never a lookup.
The launch register's payload is gated by the launch, but ``req_valid``
loads in every cycle, so a valid request always carries the payload of
its own launch.

The bank's proof asserts that ``mt_fires`` is equal in both copies
whenever ``mt_lookup`` is set, and that every entry held in the request
FIFO that is a lookup carries a source of 0 to 5. Its spill inputs are
free and shared, which is sound because every output of the bank is
equal, so the spill buffer and the other bank see the same in both
copies. Every output of the bank comes from a register, so that loop adds
no path within a cycle. Both copies read the same free data from the cut
SRAMs. That is sound because the proof also checks that both copies send
each SRAM the same enable, write, address and write data in every cycle,
so real macros that start alike would return the same data.

The slice passes ``req0_*`` to ``u_bank0`` without a register, and the top
drives them from the launch register of bank 0, so the spine's result
holds at the bank's pins from the first edge on. A cycle with the bank's
reset asserted needs no assumption, because the FIFO then takes no
request. The function is read once for each of the four kinds, and the
draw does not say which read the mutant changed, so each of the four
changes is proved on its own (``bank_kind0`` to ``bank_kind3``). The
change in the read of kind 2 (``KIND_HOST``) has no effect, since that
kind does not use the device term.

6.4 Running the proofs
----------------------

The make targets of ``flow/proofs.mk`` are listed below. Each runs its
proofs one after another with two processes (``PROOF_JOBS``), and all of
them run even after a failure. The logs and the generated mutants are
kept in ``build/proofs``.

.. list-table:: Proof targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Content
   * - ``mutant-proofs``
     - ``arm_order``, ``spine_sources`` and ``bank_kind0`` to
       ``bank_kind3``, each of which must pass
   * - ``mutant-proofs-selftest``
     - Four runs that must each end in a counterexample, listed in the
       second table below

The results of ``make mutant-proofs`` on release 1.4's RTL, run on the
commit that brought the proofs to it, are listed below. The target took
8 min 29 s of wall time, against 2 min 13 s on release 1.3's RTL without
the clock gate model.

.. list-table:: Proof results
   :header-rows: 1

   * - Proof
     - Result
     - Wall time
   * - ``arm_order``
     - pass
     - 348 s
   * - ``spine_sources``
     - pass
     - 2 s
   * - ``bank_kind0``
     - pass
     - 45 s
   * - ``bank_kind1``
     - pass
     - 40 s
   * - ``bank_kind2``
     - pass
     - 38 s
   * - ``bank_kind3``
     - pass
     - 36 s

The self-test runs of ``make mutant-proofs-selftest`` on the same commit
are listed below. Each ended with a counterexample at step 1.

.. list-table:: Self-test runs
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Bad input
     - Failed check
   * - ``arm_order_bad``
     - ``entry_routed_q[7]`` stuck at 1 in the waiting term, so that an
       unrouted entry takes an answer
     - ``same_order``, ``same_outputs``
   * - ``spine_sources_bad``
     - Every launch of an arbiter marked as a lookup
     - ``lookup_sources``
   * - ``bank_bad``
     - ``src >= 3'd2`` stuck at 1, so that snoops count as device writes
     - ``same_fires``
   * - ``bank_free_sources``
     - The mutant of kind 0 without the assumption on lookup sources
     - ``fifo_sources``

6.5 Limits
----------

The proofs have these limits.

* The link between the two proofs of survivor 20, which is the wiring
  from the launch register of bank 0 to the bank's request pins, and the
  soundness of the SRAM cut are argued in section 6.3 and are not
  checked by a tool.
* Each proof starts from a reset or from a state that meets its
  invariant. Cycles before the first reset are not covered, as in the
  bench, which judges no output before ``rst_n`` has acted.
* The mutants are source changes made to act as the stuck bits of the
  draw, not the cells that the sign-off changed.
* The register lists of the miters are written by hand. A register left
  out can only weaken the induction, which then fails, and cannot make a
  proof pass.

7 Own checks
============

Some targets of the specification and some figures typed into the
constraints are not judged by the sign-off command. ``make own-checks``
runs a check of each on the final layouts, each with a self-test that
must see the check fail on a bad input, and ``make signoff`` runs them
between the two levels' sign-off runs. Every target runs even after a
failure, and the results go to ``own_checks/results.txt`` in the
grade's build folder. The checks are listed below.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 26 56 18

   * - Target
     - Check
     - Grades
   * - ``flat-timing``
     - Flat timing of the top with its four slices at SS and FF in
       ``func`` and ``shift``, and every slice pin group against its
       budget (Timing Constraints, section 6.5)
     - both
   * - ``scan-sim``
     - Scan shift of every chain of the final netlists in simulation
     - both
   * - ``vt-share-final``
     - SLVT share of the routed netlists, at most 35%
     - both
   * - ``utilization``
     - Routed utilization of the slice and the spine, figures only
     - both
   * - ``clock-tree``
     - Clock insertion delay and skew at SS and FF without derates,
       figures only
     - both
   * - ``xcheck-final``
     - No unknown value at the control outputs after reset in a
       four-state run of the final netlists
     - both
   * - ``check-floorplan-final``
     - Floorplan check of the placed slice and of both final layouts
     - both
   * - ``flat-budgets-selftest``
     - Self-test of the slice budget check of ``flat-timing``
     - both
   * - ``mutant-equiv``, ``mutant-proofs``
     - Proofs that survivors 2 and 20 change no output (section 6)
     - both
   * - ``slice-tree-estimate``
     - The slice clock tree typed for the top's layout mode against the
       one measured on the layouts, within 5 ps (section 7.1)
     - both
   * - ``top-equiv``
     - The equivalence checker's proof of the routed top's netlist
       against the synthesis of the RTL, register by register with
       ``scan_en`` held at 0 and the slices compared at their pins
     - both
   * - ``power-checks``, ``power-checks-selftest``
     - The power checks of section 9 on the RTL with the bench's twelve
       runs, and their self-test
     - both
   * - ``fabric-reset``, ``power-up``
     - The reset benches of section 11 and their self-tests
     - both

From release 1.4 ``make signoff`` also checks the unit's logic power
against the grade's target once the top is signed off, since the figure
needs the power of both levels, and records it as ``logic-power`` with the
own checks.

``make top-equiv-selftest`` must see the proof fail on a copy of the
routed netlist with one NAND2 in front of a register made an AND2.
Release 1.2 ran the same proof, then named ``eco-equiv``, on each
grade's ECO'd netlist against the patched RTL's synthesis.

7.1 Slice clock tree
--------------------

The top's SDC holds every slice pin to its budget in the ``layout``
mode of both grades, and counts each budget from the slice's ``clk``
pin plus the slice clock tree at SS that the slice budget file types
for the grade (Timing Constraints, sections 6.6 and 6.7). The budgets themselves count from the late clock arrival
at the slice's reference register, so the figure stands for that
arrival less the late arrival at the slice's ``clk`` pin, at SS with the
sign-off's 5% late derate.

``make slice-tree-estimate`` reads the grade's figure from the slice
budget file and measures it on the final layouts in two sessions at SS in
``func`` mode with the SDC's derates. The top session reads the routed
top with the slice's timing view and gives the late arrival and slew at
each slice's ``clk`` pin. The flat session reads the routed top with the
four routed slices and gives the late arrival at the reference register
that the slice's view SDC names, and the mean over the slice's
flip-flops for comparison. The check fails when any slice lies more than
5 ps from the figure. Either session stops on a missing input, on a
driver with loads that carries no parasitics or on a pin without a
clock arrival.

Two other measures were considered and not taken. The slice timed alone
counts from its ``clk`` port behind the driving cell of its SDC, whose
delay into the slice's clock net the top's tree does not have. The
timing view's ``max_clock_tree_path`` is the latest sink's insertion
delay, not the reference register's.

``make slice-tree-estimate-selftest`` makes copies of the budget file with the
figure set to the measured tree and 10 ps above and below it, and a copy
of the flat report with one reference arrival 10 ps later. It passes
only when the check passes on the first copy and fails on the other
three and on a missing report.

The check on release 1.1's final layouts of the grade, whose top DEF
equals that of a clean build of commit fd9b18f, gave the figures below,
in ps, against the SDC's 145.0 ps.

========== ======= ========= ========= ========= ========== ===========
Slice      Slew    Pin late  Reference Tree      Flip-flop  Difference
                             late                mean tree
========== ======= ========= ========= ========= ========== ===========
u_slice0   18.6    180.3     310.3     130.0     128.9      -15.0
u_slice1   19.1    183.5     313.6     130.1     129.0      -14.9
u_slice2   18.5    180.0     309.9     129.9     128.9      -15.1
u_slice3   18.9    182.9     312.9     130.0     129.0      -15.0
========== ======= ========= ========= ========= ========== ===========

The slice's routed database timed alone in a session by hand, with the
same derates, no driving cell and the top's 18.7 ps slew at its ``clk``
port, gave 130.2 ps at the reference register, within 0.2 ps of the flat
figure. Behind the SDC's driving cell it gave 149.2 ps at the reference
and a mean of 148.1 ps, and 141.1 ps mean without derates, so the driving
cell adds about 18 ps that the top's tree does not have.

The check failed there. The typed figure lay 15.0 ps above the measured
tree of 130.0 ps, so the grade's layout mode started every path out of a
slice 15 ps after the latest time that the slice may deliver, and let
every path into a slice end up to 15 ps after the latest time that its
budget allows. Flat timing met on those layouts.

Release 1.3 types the figures measured on each grade's routed slice,
143.7 ps at 1.125 GHz (on release 1.0.1's layouts) and 130.0 ps at
1.2 GHz, and lays out both tops again with them. On run 049's layouts
the check passes in both grades, as listed below in ps. At 1.2 GHz the
top's clock script put one delay buffer in front of each slice pin,
whose slower edge (32 to 34 ps) lengthens the slice's tree by about
3 ps. The self-tests passed in both grades.

========== ========= ========= ========= ========== ===========
Grade      Slice     Slew      Tree      Typed      Difference
========== ========= ========= ========= ========== ===========
1.125 GHz  u_slice0  17.4      143.7     143.7      +0.0
1.125 GHz  u_slice1  17.6      143.8     143.7      +0.1
1.125 GHz  u_slice2  17.2      143.7     143.7      -0.0
1.125 GHz  u_slice3  17.5      143.7     143.7      +0.0
1.2 GHz    u_slice0  32.0      133.0     130.0      +3.0
1.2 GHz    u_slice1  32.0      133.0     130.0      +3.0
1.2 GHz    u_slice2  33.7      133.4     130.0      +3.4
1.2 GHz    u_slice3  33.2      133.3     130.0      +3.3
========== ========= ========= ========= ========== ===========

8 Revision B
============

Revision B's bench is revision A's with release 1.2's testbench patch
applied. Release 1.2 applied it, with the RTL patch, to a copy in the
build folder; from release 1.3 on, ``tb/`` and ``rtl/`` hold revision B,
and ``design.json`` and ``design-1200.json`` name them. It keeps the twelve runs and their
arguments. The reference model holds ``ECC_CORRECTED`` and its snapshot
copy. Because the model keeps no slot contents, the bench names each read
that corrects, and where the order of several such reads is free it
accepts any value that the last of them can leave. The cases added to each
run are listed below.

.. list-table:: Revision B cases
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Case
     - Checked
   * - ``ahb``
     - ``ID``, ``ECC_CORRECTED`` after reset, after a write and among the
       core-side registers while the core is in reset or sweeping, and
       while ``SNAP_BUSY`` is 1, also in the data phase of the
       ``SNAPSHOT`` write
     - ID 0x4442_5502, 0 after reset, writes ignored, ERROR while
       ``CORE_READY`` is 0 or ``SNAP_BUSY`` is 1
   * - ``ecc``
     - A single error in a set of each of the eight banks, the sets giving
       every set bit both values
     - VALID, global bank and set, and no change before the next snapshot
   * - ``ecc``
     - Single errors in two to five banks read at one edge
     - the lowest global bank is recorded
   * - ``ecc``
     - A single error in each SRAM of one set, and a single error in SRAM
       a beside a double error in SRAM b
     - each read counts once in ``COUNT6``; one miss moves both records
       and both error counters
   * - ``ecc``
     - Double errors left idle in ways 1 to 3 of every bank, with a miss of
       another set one or two cycles behind
     - the slot is cleared, counted and recorded once, and the other set's
       monitors stay armed
   * - ``ecc_slots``
     - Single errors in both ways of SRAM a of a set, then in all four
       ways
     - each read counts once in ``COUNT6``, however many slots it corrects
   * - ``spill``
     - Every spill entry of every slice looked up twice, one cycle apart
     - each monitor wakes once
   * - ``core_reset``
     - A copy and a newer record, then a core reset in mid-traffic, and
       reads of ``ECC_CORRECTED`` from the release of ``rst_n`` on
     - ERROR while the core sweeps, and the first read that completes
       OKAY finds the copy cleared
   * - ``core_reset``
     - ``rst_n`` falling in the wait state of reads of ``ECC_CORRECTED``
       and of counters, at three points before the ``hclk`` edge that
       ends it, with a copy and counters that are not zero
     - the read completes with ERROR (interface specification, section
       5.1)
   * - ``core_reset``
     - ``rst_n`` rising 0.05, 0.5 and 0.95 of a ``clk`` period after an
       edge, each time with a lookup waiting on every observed port and a
       disarm on the arm port from before the release
     - each of the six ready outputs is first seen high at edge 265
       after the release, and every waiting request is accepted at that
       edge (interface specification, section 5.1)
   * - ``fabric_reset``
     - A copy taken before a fabric reset in mid-traffic and a newer
       record behind it, and accesses in the first cycle after release
     - the copy is kept through the reset, and the read in the first
       cycle after release returns it

Revision A's bench, unchanged, passes on revision A's RTL (CI's
``function-top`` lane), and revision B's passes on revision B's. Revision
A's bench fails on revision B's RTL at the ``ahb`` run, which expects
``ID`` 0x4442_5501.

The mutants of the patched RTL are drawn by the sign-off as for revision
A. In the record run of the 1.125 GHz grade (run 045) 28 of 30 and 20 of 20
were caught, and the two survivors are revision A's survivors 2 and 20 in
unchanged modules, which the proofs of section 6 answer. A second draw
(``--seed 2``) on the patched RTL, run while the bench was written, left
survivors that the spill lookup pairs and the idle double errors above now
catch (survivor 23, the spill match bypass, and survivor 27, the idle
double-error clear). Its survivor 15, ``u_core_reset_sync.meta_q`` stuck at
1, releases the core reset one edge early. It survived because the bench
then accepted a first ready output anywhere from 256 to 300 edges after the
release. Every release is now held to edge 265 (section 1), and the
release case of ``core_reset`` above checks each ready output and each
waiting request at that edge. Coverage of the patched RTL in run 045
reached 100% of lines (724) and 99.2% of branches (245 of 247).

The bench with the release checks gave the development results below, on
revision B's RTL in this repository. Each row names the command, run from
the project's root.

.. list-table:: Development runs of the release checks
   :header-rows: 1
   :widths: 46 54

   * - Command
     - Result
   * - ``signoff run signoff/dbu_top.toml -j 4 --only
       lock,design,bench --out build/signoff/bench``
     - lock, design and bench pass, all 12 runs BENCH PASS, 4.4 s of
       simulation in all (4.3 s before the change); ``core_reset`` ends
       at edge 7443 (6447 before)
   * - ``signoff run signoff/dbu_top.toml -D grade=1200 -D suffix=-1200
       -D build=build/g1200 -j 4 --only lock,design,bench --out
       build/signoff/bench1200``
     - lock, design and bench pass, all 12 runs BENCH PASS at 0.8333 ns
   * - ``signoff run signoff/dbu_top.toml -j 4 --only mutants --seed 2
       --out build/signoff/mut2``
     - 30 of 30 and 20 of 20 caught, one other mutant proved equivalent
       (``u_slice1.u_spill.clear[20]`` stuck at 0 in the logic of
       ``search_line``). Survivor 15 is caught by ``fabric_reset``, the
       first run tried, at its first release, where the first ready
       output is high at edge 264.
   * - ``signoff run signoff/dbu_top.toml -j 4 --only mutants,coverage
       --out build/signoff/mut1``
     - 28 of 30 and 20 of 20 caught, survivors 2 and 20 as before
       (section 6). 100% of lines (724) and 99.2% of branches (245 of
       247)

The release checks were seen to fail on two copies of the RTL outside the
repository, each built and run directly with the sign-off's simulator
and options, with ``+test=core_reset``. In the first,
``u_core_reset_sync`` alone has ``meta_q`` reset to 1, which is survivor
15. Every release reported a first ready output at edge 264, and the
release case reported each of the six ready outputs, the five lookups and
the disarm at edge 264 at all three phases (49 errors, BENCH FAIL). In the
second, ``u_core_reset_sync`` has a third stage, which releases the core
one edge late, and the same checks reported edge 266 (49 errors). The
unchanged RTL passes the same run.


9 Power checks
==============

Release 1.4 loads many register groups through clock gates and enables
each SRAM only when it is read or written. These enables serve power
alone, and every port shows the same transfers with a gate held open, so
the bench cannot see a fault in them. Checker modules in
``tests/power/dbu_power_checks.sv`` are bound to the RTL modules with
``bind`` and judge the enables from inside while the bench runs. Neither
the RTL nor the bench is changed.

Every check samples at the rising edge of ``clk`` the values of the cycle
before it and reports a failure with ``$error`` and the check's name. A
check judges no cycle in which its block's reset is asserted, except the
sweep, wake vector and snapshot gates, whose groups load in reset. The
bench's ``$assertoff`` holds all of them off until the reset has acted,
as for the design's own assertions (section 5). Where a group's update
can only be seen a cycle later, as the grant of a spill entry or the
taking of a snapshot, that check runs one cycle behind on delayed copies.

9.1 Checks
----------

Four rules are checked. An SRAM is enabled only in a cycle with a read
or a write, and is enabled and written in each of the 256 cycles of the
reset sweep. A payload register keeps its value across an edge at which
its load was low. A clock gate's enable is low in a cycle in which its
group would not change. ``scan_en`` stays put while the bench runs after
reset, which backs the layout mode of the slice's constraints, since that
mode leaves out setup from ``scan_en`` to the gates' test enables. The checks are listed below with the condition
under which each group may change. The sweep is counted by the checker
from the reset, and the FIFO and queue pointers are kept by the checker
from the push and pop pins, apart from the design's own registers.

.. list-table:: Power checks
   :header-rows: 1
   :widths: 26 22 52

   * - Check
     - Block
     - Group and the cycles in which it may change
   * - ``bank_sram_idle``
     - ``dbu_bank``
     - Enable of SRAM a and of SRAM b, with an issued request, a sweep
       cycle or a write-back write of that SRAM
   * - ``bank_sram_sweep``
     - ``dbu_bank``
     - Enable and write of both SRAMs, high in every sweep cycle
   * - ``bank_match_hold``, ``bank_match_gate``
     - ``dbu_bank``
     - Match stage payload (``mt_fires`` to ``mt_same_set``), at issue
   * - ``bank_write_back_hold``, ``bank_write_back_gate``
     - ``dbu_bank``
     - Write-back payload (``wb_status`` to ``wb_corrected``), with
       ``mt_valid``
   * - ``bank_sweep_gate``
     - ``dbu_bank``
     - Sweep count, in reset and in sweep cycles
   * - ``spill_key_hold``, ``spill_key_gate``
     - ``dbu_spill``
     - Key of each entry, in the cycle in which the entry is granted
       (its valid bit rises at the next edge)
   * - ``spill_found_hold``, ``spill_found_gate``
     - ``dbu_spill``
     - Search result of each bank, with that bank's ``search_valid``
   * - ``wake_vector_gate``
     - ``dbu_wake_vec``
     - Wake vector, in reset, with a wake or while the vector is set
   * - ``fifo_entry_hold``, ``fifo_entry_gate``
     - ``dbu_req_fifo``
     - Each entry, when it is at the write pointer and the FIFO is not
       full. The FIFO's valid is an input pin, so this group is the one
       exception to the payload rule.
   * - ``queue_entry_hold``, ``queue_entry_gate``
     - ``dbu_voq``
     - Each entry, with a push at the write pointer
   * - ``snapshot_hold``, ``snapshot_gate``
     - ``dbu_counters``
     - Counter snapshot and records, in reset and in the cycle in which
       a snapshot is taken (its acknowledge rises at the next edge)
   * - ``arb_payload_hold``, ``arb_launch_gate``
     - ``dbu_bank_arb``
     - Launch register payload (``req_op`` to ``req_flip``), in the cycle
       of a launch (``req_valid`` rises at the next edge)
   * - ``counter_hold``, ``counter_gate``
     - ``dbu_counters``
     - Each of the 8 counts, in reset and with a non-zero increment. The
       gate is judged from a change of the count a cycle later.
   * - ``record_hold``, ``record_gate``
     - ``dbu_counters``
     - Double-error record, in reset and with a double-error event
   * - ``corrected_hold``, ``corrected_gate``
     - ``dbu_counters``
     - Corrected-error record, in reset and with a single-error event
   * - ``arm_slot_gate``
     - ``dbu_arm_order``
     - Waiting arm slot, in a cycle after which ``issue_valid`` is set
   * - ``arm_rsp_gate``
     - ``dbu_arm_order``
     - Response context and status, in a cycle after which
       ``arm_rsp_valid`` is set
   * - ``arm_withheld_gate``
     - ``dbu_arm_order``
     - Withheld mask, in reset, two cycles after an acceptance and in a
       cycle after which ``arm_rsp_valid`` is set
   * - ``scan_enable_static``
     - ``dbu_clock_gate``
     - Test enable of every gate, known and never changed once the
       reset has acted

In a cycle with the bank's reset asserted the sweep count is held at 0,
so each SRAM is enabled and written at row 0. Those cycles are not
judged.

9.2 Running the checks
----------------------

``make power-checks`` runs all 12 runs of the bench with the checkers
bound, first in the project's simulator and then in Verilator, which the
sign-off uses. A run passes only when it ends with ``BENCH PASS`` and
exits 0 with no ``$error`` and no failed assertion. Both sets run even
after a failure. The Verilator build takes about 6 minutes on 4 threads.

``make power-checks-selftest`` applies each mutant of
``tests/power/mutants.tsv`` to a copy of the RTL in the build folder and
runs all 12 runs in the simulator. A mutant passes the self-test when a
run fails and the check that the table names is among the checks that
failed. The first mutant is also built and run in Verilator, which must
fail its check too. Every check is named by one mutant. A gate mutant
ties the gate's enable to 1, and a payload mutant clocks the group from
``clk`` with its gate left in place, so that only the hold check sees it.

The self-test's mutants are listed below with the checks that failed and
the runs that failed, in the simulator on commit 52d84ed (the slice's 14)
and on the commit after it (the spine's 4). Bench gives the runs that the
bench itself ended with ``BENCH FAIL``. Verilator failed
``bank_sram_idle`` on ``sram_enable_on`` in the ``latency`` run.

======================== ====================== ===== ===== ==========================================
Mutant                   Check                  Runs  Bench Checks failed (runs)
======================== ====================== ===== ===== ==========================================
sram_enable_on           bank_sram_idle         12    1     bank_sram_idle (12)
sram_sweep_dropped       bank_sram_sweep        12    12    bank_sram_sweep (12), bank_sram_idle (12),
                                                            wake_vector_gate (8)
match_gate_open          bank_match_gate        12    0     bank_match_gate (12), bank_match_hold (12)
match_payload_free       bank_match_hold        12    0     bank_match_hold (12)
write_back_gate_open     bank_write_back_gate   12    0     bank_write_back_gate (12),
                                                            bank_write_back_hold (12)
write_back_payload_free  bank_write_back_hold   12    0     bank_write_back_hold (12)
sweep_gate_open          bank_sweep_gate        12    12    bank_sweep_gate (12), bank_sram_idle (12)
spill_key_gate_open      spill_key_gate         12    6     spill_key_gate (12), spill_key_hold (12)
spill_key_free           spill_key_hold         12    6     spill_key_hold (12)
spill_found_gate_open    spill_found_gate       12    0     spill_found_gate (12), spill_found_hold (7)
spill_found_free         spill_found_hold       7     0     spill_found_hold (7)
wake_vector_gate_open    wake_vector_gate       12    0     wake_vector_gate (12)
fifo_entry_gate_open     fifo_entry_gate        12    12    fifo_entry_gate (12), fifo_entry_hold (12)
fifo_entry_free          fifo_entry_hold        12    12    fifo_entry_hold (12)
queue_entry_gate_open    queue_entry_gate       12    11    queue_entry_gate (12), queue_entry_hold (12)
queue_entry_free         queue_entry_hold       12    11    queue_entry_hold (12)
snapshot_gate_open       snapshot_gate          12    4     snapshot_gate (12), snapshot_hold (12)
snapshot_free            snapshot_hold          12    4     snapshot_hold (12)
======================== ====================== ===== ===== ==========================================

9.3 Limits
----------

The sign-off's mutant runs read the RTL flattened into one module, so
the checkers bind to nothing there. With the checks given as an extra
bench in a copy of the top's sign-off configuration, the sign-off
accepted it and built it, but no run printed a power check and the
figures were those of the bench alone (28 of 30 and 20 of 20 caught,
survivors 2 and 20 as in section 6). The power checks therefore run only
through ``make power-checks``.

The ready map is not gated, so it has no check. The withheld mask of the arm
order has no hold check, because with its gate open and no acceptance or
response it loads its own value, so no mutant could show a change. A
counter clocked freely also adds zero, so the mutant of ``counter_hold``
clocks counter 1 freely and adds one to it in every cycle, which the
bench can see as well.

10 Release 1.4
==============

Release 1.4 keeps revision B's function and lowers its power with clock
gates (Multihull-DBU Implementation Plan, sections 5.2 to 5.4 and 8). The
bench is release 1.3's and stays locked, so its twelve runs must pass
unchanged. The plan's items and bars and what covers each are listed
below. Results of the release itself are those of run records 054 and
055, and the results named here were seen on the RTL in development.

.. list-table:: Coverage of release 1.4
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Covered by
     - Result in development
   * - Function, every transfer in the same cycle
     - the locked bench on the RTL and, through the sign-off's gate-level
       runs, on the synthesized and final netlists of both levels in both
       grades; the ports' transfer trace (``+trace``) compared with
       release 1.3's
     - RTL: all 12 runs pass. Trace identical to release 1.3's. Netlists:
       run records 054 and 055
   * - The same, release against release
     - the equivalence checker on release 1.4's slice against release
       1.3's at the slice's ports, from reset (Tools, section 5.1)
     - undecided, so not a pass. The top was not compared
   * - Gate enables, SRAM enables and payload holds
     - the power checks of section 9 and their self-test, own checks of
       the release run
     - the checks and mutants listed in section 9. Release: run records
       054 and 055
   * - Mutants
     - the sign-off's mutant draw of the top's RTL, with survivors 2 and
       20 proved in section 6
     - 28 of 30, 20 of 20 in control, survivors 2 and 20 as before
   * - Coverage
     - the sign-off's line and branch coverage of the RTL
     - run records 054 and 055
   * - Payload registers without reset
     - the four-state run of the final netlists (``xcheck-final``), no
       control output unknown after reset, and the bench's core reset
       cases
     - run records 054 and 055
   * - Gated flip-flops in the scan chains
     - scan shift of every chain of the final netlists (``scan-sim``),
       with each gate's test enable on ``scan_en``
     - run records 054 and 055
   * - Netlists against the RTL
     - synthesis against the RTL (``make equiv-slice`` and ``make
       equiv-top-rtl``, both in CI), and the routed netlists against
       synthesis, with
       each gate copy taken as its gate (``top-equiv``, Tools, sections 4
       and 6)
     - run records 054 and 055
   * - Latency and throughput
     - the bench's ``latency`` and ``workload`` runs
     - run records 054 and 055
   * - Timing bars, gate enable checks included
     - the sign-off of both levels in ``func`` and ``shift``, and flat
       timing (``flat-timing``) with the slice budget check
     - run 053: flat func setup +28.0 ps at 1.125 GHz and +18.0 ps at
       1.2 GHz. Release: run records 054 and 055
   * - Clock offset and slice tree
     - ``clock-tree``, ``slice-tree-estimate`` and the boundary paths'
       slack in flat timing
     - run records 054 and 055
   * - Logic power
     - ``logic-power`` in the release run, after the top's sign-off,
       against the target of 40.417 or 43.509 mW
     - run 053: slice logic power 4.70 mW at 1.125 GHz against 8.75 mW
       (run 052). Release: run records 054 and 055
   * - SLVT share, IR drop, chains
     - ``vt-share-final``, the sign-off's drop analysis, ``scan-sim``
     - run records 054 and 055

``make gate-enables`` reads the rule that an enable comes only from
registers of its level in each level's hand-off netlist (plan, section
5.1). From each gate's ``ENA`` pin it walks back through combinational
cells to the starts of the cone, and fails on a start that is an input
pin of the level, an SRAM output, a slice output at the top, another
gate, an undriven net or a cell of no known kind, and on a gate with no
register behind it. Its self-test gives it the slice netlist with the
first gate's enable moved to the input ``req0_valid`` and, in a second
copy, to bit 127 of an SRAM's read data, and a missing netlist; the check
fails on each, naming the gate and the start. On the release databases
of release 1.4.1 (run 058's release runs, commit ecd56dc, read again in
run 059) it passed with 93 and 115 gates at 1.125 GHz and 87 and 121 at
1.2 GHz (slice and top). It joined the own checks after release 1.4.1, whose release runs
therefore did not run it. Release 1.4.2's release runs (run 061, commit
a1b1cd2) ran it after both hand-off netlists were written, and it passed
with the same counts in both grades.

11 Reset benches
================

Two benches beside the locked one check how the fabric slave meets the
core reset. Each runs in CI and among the own checks, and each self-test
applies a patch of ``tests/reset/`` that restores the slave from before
its reset mend and must see the bench fail there. The benches are listed
below.

.. list-table:: Reset benches
   :header-rows: 1
   :widths: 20 52 28

   * - Target
     - Check
     - Result in development
   * - ``fabric-reset``
     - The slave alone, mapped to a generic netlist in which each
       flip-flop sees its D input through a delay of its own (0 to 40 ps,
       16 draws), so that a fall of ``rst_n`` close to an ``hclk`` edge
       reaches some flip-flops in time and others late. The fall is swept
       in 1 ps steps from 50 ps before to 10 ps after five edges of a
       core-side read (held address, acceptance, end of the wait state
       and the two edges after it). HREADYOUT must never stay low more
       than four cycles, every ERROR must take two cycles, an OKAY read
       must return the data from before the reset, and the CTRL write
       and read behind it must be taken once the core is ready again.
     - 4,880 trials pass. Before the mend 591 fail, with HREADYOUT held
       low, one-cycle ERRORs and stale OKAY reads
   * - ``power-up``
     - The whole unit powered up in four sequences (both clocks running
       with ``rst_n`` low for 2 or 40 ``clk`` edges and a one-edge
       ``hresetn``, and ``hclk`` alone first with ``hresetn`` low for 20
       or 1 edges), 16 times each from a random two-state start and once
       in four states, with every flip-flop of the double-error handshake
       starting at 1. Once ``STATUS.CORE_READY`` is set, ``IRQ_STATUS``
       must read 0, ``ahb_irq`` must stay low, and a snapshot must show
       ``COUNT7`` at 0 and ``ECC_RECORD`` not valid.
     - 68 runs pass. Before the mend all 68 read ``IRQ_STATUS`` 1

The delays model only the spread of paths to the D pins. Logic and the
clock have no delay and no flip-flop goes metastable, so the benches show
which decisions can split, not how often. The generic netlist is not the
release netlist, although which flip-flops can split follows from the RTL
alone.
