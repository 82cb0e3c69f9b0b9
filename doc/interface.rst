.. ============================================================================
.. interface.rst : ports, registers and ordering of the doorbell unit
.. ============================================================================

==========================================
Multihull-DBU Interface Specification
==========================================

1 Overview
==========

The doorbell unit watches line addresses. An engine context arms a one-shot
monitor on a 64-byte line and sleeps. Every line address seen on the snoop
port and on the four device-write ports is looked up against the armed
monitors. A lookup that meets a monitor whose trigger kind it fires clears
that monitor and sets the context's bit in the ready bitmap, and the bitmap
hands one woken context per cycle to the engine scheduler.

All addresses are 46-bit line addresses. All core-side ports are sampled
and driven on the rising edge of ``clk``. The AHB-Lite port is on ``hclk``.
A transfer on a valid/ready port happens at a rising edge at which both
valid and ready are high. That edge is the *acceptance edge* of the
request, called edge 0 below.

This specification covers two revisions. Revision A is the design of
releases 1.0.1 and 1.1. Revision B adds the corrected-error record
``ECC_CORRECTED`` (6), reads 0x4442_5502 in ``ID`` and ends a read that a
core reset interrupts with an ERROR response (5.1). Everything not marked
with a revision holds for both.

Release 1.4 is revision B with clock gates and changes nothing at the
ports. Every transfer is the same, in the same cycle, as in release 1.3.
A payload output carries meaning only while its valid is high, and its
value in other cycles is not specified. ``arm_rsp_ctx`` and
``arm_rsp_status`` are unknown after a reset until the first response.

2 Top-level ports
=================

2.1 Snoop port
--------------

The snoop port carries the CXL.cache host-to-device snoops, one per cycle.

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
snp_valid      in    1      snoop present
snp_ready      out   1      the unit can take a snoop at the next edge
snp_op         in    2      snoop type (table 2.6)
snp_addr       in    46     line address
============== ===== ====== ===============================================

2.2 Device-write ports
----------------------

The four device-write ports (``dw0`` to ``dw3``) are identical.

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
dwN_valid      in    1      write present
dwN_ready      out   1      the unit can take a write at the next edge
dwN_addr       in    46     line address
============== ===== ====== ===============================================

2.3 Arm/disarm port and arm response
------------------------------------

The arm/disarm port and its response are listed below.

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
arm_valid      in    1      arm or disarm present
arm_ready      out   1      the unit can take an arm or disarm
arm_op         in    1      0 arm, 1 disarm
arm_addr       in    46     line address of the monitor
arm_ctx        in    8      engine context
arm_kind       in    2      trigger kind (table 2.6), ignored by a disarm
arm_rsp_valid  out   1      one response, in request order
arm_rsp_ctx    out   8      context of the request answered
arm_rsp_status out   3      outcome (table 2.7)
============== ===== ====== ===============================================

Responses return in the order in which their requests were accepted, one
for each accepted arm or disarm. The response has no back-pressure. At most
8 arms and disarms are in flight, counted from acceptance to the cycle in
which the response is presented, and ``arm_ready`` is low while 8 are.

2.4 Wake handoff
----------------

The wake handoff port gives woken contexts to the engine scheduler.

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
wake_valid     out   1      a woken context is offered
wake_ready     in    1      the scheduler takes it at the next edge
wake_ctx       out   8      the context offered
============== ===== ====== ===============================================

``wake_valid`` and ``wake_ctx`` come straight from an output register at
the north edge, so they change only after a rising edge.

2.5 AHB-Lite, clocks, resets and test
-------------------------------------

The remaining ports are listed below. The AHB-Lite port follows the
AMBA 3 AHB-Lite protocol with ``ahb_sel`` as HSEL and ``ahb_ready`` as the
HREADY input.

============== ===== ====== ===============================================
Port           Dir   Width  Function
============== ===== ====== ===============================================
clk            in    1      core clock, 1.125 GHz
rst_n          in    1      core reset, active low, asynchronous assertion
hclk           in    1      fabric clock, 400 MHz, asynchronous to clk
hresetn        in    1      fabric reset, active low, synchronous to hclk
ahb_sel        in    1      HSEL
ahb_addr       in    12     HADDR
ahb_trans      in    2      HTRANS
ahb_write      in    1      HWRITE
ahb_size       in    3      HSIZE
ahb_wdata      in    32     HWDATA
ahb_ready      in    1      HREADY
ahb_readyout   out   1      HREADYOUT
ahb_rdata      out   32     HRDATA
ahb_resp       out   1      HRESP (0 OKAY, 1 ERROR)
ahb_irq        out   1      interrupt, high while enabled and pending
scan_en        in    1      scan shift enable
test_mode      in    1      test mode, bypasses the core reset synchronizer
scan_in        in    21     scan chain inputs
scan_out       out   21     scan chain outputs
============== ===== ====== ===============================================

Scan chains 0 to 15 belong to the slices (chain ``4*s + c`` is chain ``c``
of slice ``s``), chains 16 to 19 to the core clock in the spine and chain
20 to the fabric clock. In the RTL, the spine's scan outputs are tied low.

2.6 Snoop types and trigger kinds
---------------------------------

The snoop types are listed below. A snoop whose type lets the host write
the line is *invalidating*.

====== ========= ============================================
snp_op Name      Class
====== ========= ============================================
0      SnpData   reading
1      SnpInv    invalidating
2      SnpCur    reading
3      reserved  invalidating
====== ========= ============================================

Each monitor holds a trigger kind. A lookup fires a monitor only where the
table below has a mark. A lookup of a kind that does not fire a monitor
leaves that monitor armed.

======== ========= ============ ================== ==================
arm_kind Name      Device write Invalidating snoop Reading snoop
======== ========= ============ ================== ==================
0        WRITE     fires        fires              --
1        DEVICE    fires        --                 --
2        HOST      --           fires              --
3        ACCESS    fires        fires              fires
======== ========= ============ ================== ==================

2.7 Arm response status
-----------------------

The status codes are listed below.

====== ============ =======================================================
Code   Name         Meaning
====== ============ =======================================================
0      ARMED        the monitor is in the table (new, or its kind updated)
1      ARMED_SPILL  the monitor is in the spill buffer (new or updated)
2      REFUSED      the set and the spill buffer are full, nothing stored
3      --           not used
4      REMOVED      disarm found the monitor and cleared it
5      NOT_ARMED    disarm found no monitor of that line and context
6, 7   --           not used
====== ============ =======================================================

After NOT_ARMED, the monitor may have fired before the disarm reached it.
Its wake is then set in the ready bitmap, or was already handed off. After
REMOVED, no wake of that monitor follows.

3 Operation
===========

3.1 Address hash
----------------

The 11-bit index is ``addr[10:0] ^ addr[21:11] ^ addr[32:22] ^ addr[43:33]
^ {9'b0, addr[45:44]}``. Index bits 10:9 select the slice, bit 8 the bank
and bits 7:0 the set. The tag is ``addr[45:11]`` (35 bits). Tag and index
identify the line. The global bank number is ``2 * slice + bank``.

3.2 Monitors
------------

A monitor is a line (tag and index), a context and a trigger kind. A line
and context pair is held at most once, in the table or in the spill
buffer. Several contexts may watch one line.

* An arm of a line and context that is already held updates its kind where
  it is held and reports ARMED or ARMED_SPILL.
* Otherwise the arm takes the lowest free way of its set (ARMED). A slot
  in which the arm's own read finds a double-bit error counts as free.
* If the set is full and the spill buffer is enabled (``CTRL.SPILL_EN``)
  and has a free entry, the arm takes the lowest free entry (ARMED_SPILL).
* Otherwise the arm is refused (REFUSED). A refused arm stores nothing and
  never fires.
* A disarm clears the monitor of its line and context (REMOVED), or finds
  none (NOT_ARMED).
* A lookup clears every monitor of its line whose kind it fires, in the
  table and in the spill buffer, and wakes each one's context. All these
  wakes reach the ready bitmap in the same cycle.

Each slice's spill buffer holds ``SPILL_DEPTH`` entries (23), shared by
the two banks of the slice. Only monitors of a full set go there.

A context may be armed on several lines. Its bit in the ready bitmap is set
by the first of them to fire. The other monitors stay armed until they
fire or are disarmed.

3.3 Latency
-----------

A lookup accepted at edge 0 and not delayed by other requests is read at
edge 4 and sets the ready bit at edge 7. The handoff selection moves the
context into the wake output register at edge 8, so it is offered after
edge 8, and when ``wake_ready`` is high the handoff happens at edge 9. The
*wake latency* is measured at the ports as the number of edges from the
acceptance edge to the first edge at which ``wake_valid`` is high with
that context. It is 9 for every observed port and every bank.

An arm or disarm accepted at edge 0 and not delayed is answered with
``arm_rsp_valid`` high after edge 8, unless an older request is still
unanswered. It takes effect at its bank's write-back edge 6, as a lookup
does.

When all six sources send to one bank in every cycle and every operation
writes its row, the bank reads an operation every two cycles and its
arbiter takes each source once in 12 cycles. An observed port's ready
output is then low for at most 11 cycles in a row, and a lookup is read at
most 52 edges after its acceptance. An arm or disarm is answered after
edge 45 at the latest, or after edge 22 when no other arm or disarm is in
flight. Operations that write nothing only shorten these waits.

3.4 Wake handoff
----------------

The ready bitmap has one bit for each context. Whenever the wake output
register is empty or is being handed off, the selection picks, among the
bits that are set and not withheld, the first at or after the context
following the last one handed off, wrapping from 255 to 0. After a core
reset the search starts at context 0. It clears that
bit and loads the context into the output register, where it stays offered
until it is taken. While ``wake_ready`` is low, the context first loaded
therefore stays in front of contexts woken later.

At the acceptance edge of an arm or disarm of a context, the context is
taken back into the bitmap if it is offered and not handed off at that
edge, and ``wake_valid`` is low after it. A selection at that edge that
picks the context loads nothing in that cycle. From the next edge the
context is *withheld* until the response of the request has been
presented. Its bit stays set, and it can be offered from the cycle after
the last such response is presented. A handoff at the acceptance edge
of an arm of the same context precedes that arm. A scheduler therefore never receives a wake for a context
before the response of the arm that put it to sleep.

A wake that arrives in the cycle in which the same context is handed off
leaves the bit set, so the context is offered again.

3.5 Throughput
--------------

Each observed port and the arm port accept at most one request per cycle.
With all five observed ports valid every cycle, addresses spread evenly
over the banks and under 5% of the lookups hitting, the unit accepts at
least 4,500 lookups per 1,000 cycles.

3.6 Error correction
--------------------

Each table slot is protected by a (64,57) SEC-DED code. A single-bit error
is corrected on read. Each SRAM row holds two ways, and the corrected pair
is written back with the next write to that SRAM row. Until then each read
of the row corrects the error again and counts it again. A read counts
once in ``COUNT6``, however many slots of the set it corrects, in one SRAM
or in both. A double-bit error is handled like a hit without a wake. The write-back clears the slot, so it is counted once. The bank and
set of the last double-bit error are recorded and ``IRQ_STATUS.ECC_DOUBLE``
is set. The spill buffer has no error correction.

In revision B the bank and set of the last read that corrected a
single-bit error are recorded in ``ECC_CORRECTED``. When several banks
correct in one cycle, the lowest global bank is recorded, as in
``ECC_RECORD``. Because a row is corrected again on every read until it is
written, the record shows the row that was read last, not the first
error.

A write of 1 or 2 to ``INJECT`` marks the next arm that the arm ordering
unit sends to its bank after the request has crossed into the core clock
domain. The request is raised at the ``hclk`` edge after the one that
completes the write and passes a two-stage synchronizer. The marked arm is
the first that a bank's arbiter takes at or after the third ``clk`` edge
after the synchronizer's first stage has taken the request, and an arm
that is not delayed is taken at its edge 2. With ``clk`` edges counted
from the ``hclk`` edge that completes the write, edge 1 being the first
after it, the first arm accepted at or after edge 4 or 5 is marked at
1.125 GHz, and at or after edge 5, or rarely 6, at 1.2 GHz, as the phase
between the clocks falls. If that arm writes a new slot
into the table, one (1) or two (2) bits of
the slot's tag field are inverted as it is written. An arm that updates an
existing monitor, spills or is refused writes no new slot, and the marking
is then used up without effect. Disarms are never marked. ``STATUS.INJ_DONE`` is set once the core
has marked an arm.

4 Ordering where requests meet
==============================

Requests to one line always go to one bank. The cases below give the
outcome, or say that the order is free.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lookups of one line
     - The bank handles them in the order its arbiter picks, which is
       free between ports and kept within a port. The first that fires a
       monitor clears it. The second sees it cleared and wakes nothing
       for it. A monitor fires at most once.
   * - A lookup and an arm of one line
     - A lookup accepted after the arm's response was presented always
       sees the arm. For a lookup accepted earlier, the order is free.
   * - An arm and a disarm of one line and context
     - Both use the arm port and are handled in acceptance order, so the
       later request sees the earlier one's result.
   * - A hit and a re-arm of the same line and context
     - The re-arm is accepted after the wake was handed off, so it arms a
       new monitor and the old one no longer exists.
   * - A wake and a handoff of one context in one cycle
     - The bit stays set and the context is offered again.
   * - Both banks of a slice spill in one cycle
     - Bank 0 takes the lowest free entry and bank 1 the next. If only one
       is free, bank 0 gets it and bank 1's arm is REFUSED.
   * - A refused arm
     - Nothing is stored. No lookup can fire it.
   * - A disarm and a lookup that fires the same monitor
     - The order at the bank is free. Disarm first gives REMOVED and no
       wake. Lookup first gives a wake and NOT_ARMED.
   * - A double-bit error
     - Cleared without a wake by the first operation that reads its row,
       counted once, recorded, interrupt pending.
   * - A wake while an arm of that context is in flight
     - The bit is set on time and withheld until the response is
       presented (3.4).
   * - A spill entry freed and an arm that needs one in the same cycle
     - An entry freed by a write-back is free from the next edge. An arm of
       either bank that allocates at the same edge is REFUSED unless
       another entry is free.
   * - A context armed on several lines
     - The first monitor to fire wakes the context. The others stay armed,
       so the scheduler must accept a later wake from a line that the
       context no longer waits on, or disarm those lines.

Every operation takes effect at its bank's write-back edge, in the order in
which the bank issues them.

5 Resets
========

5.1 Core reset alone
--------------------

``rst_n`` falling forces ``snp_ready``, ``arm_ready``, ``dw0_ready`` to
``dw3_ready``, ``wake_valid`` and ``arm_rsp_valid`` low at once, so no
transfer completes at or after the first edge of the reset. The reset is
released through a two-stage synchronizer. It clears every monitor, spill
entry, queue, bitmap bit, counter, snapshot and outstanding request.
Requests in flight get no response. The fabric side takes the fall at the
next ``hclk`` edge, or at the edge after it when the fall comes just ahead
of that edge. A read of ``STATUS`` accepted at or after the edge that
takes it returns ``CORE_READY`` 0, and an AHB-Lite access to a core-side
register accepted after that edge completes with an ERROR response until
the core is ready again. A core-side read accepted at that edge ends with
an ERROR response as below, and a write of ``INJECT`` or ``SNAPSHOT``
accepted at it completes OKAY and is ignored.
Fabric-side registers keep their values and stay accessible. A pending
injection or snapshot request is cancelled, and ``INJ_BUSY`` and
``SNAP_BUSY`` clear without ``INJ_DONE``.

A read of a core-side register that was accepted before the fabric took
the fall can meet the core reset in its wait state. In revision B, if
``rst_n`` falls before the ``hclk`` edge that ends the wait state, the
read completes with a two-cycle ERROR response. A fall just ahead of that
edge may be seen one edge later, and the read then completes OKAY with the
data from before the reset. In revision A the read completes OKAY, and its
data can be partly cleared. A core reset clears ``ECC_CORRECTED`` and its snapshot copy (revision B).

``rst_n`` must be low at two rising edges of ``clk`` at least. The port
and output registers clear at the second edge, and after a shorter pulse a
ready output or ``wake_valid`` can be high in the cycle after the release.

The release is counted in rising edges of ``clk`` from edge 1, at which
the first synchronizer stage takes the high level of ``rst_n``. That is
the first edge after ``rst_n`` rises when the rise meets the recovery
time of the synchronizer. The release passes through the synchronizer and one
register to the spine, and through the slices' reset pin registers to the
banks. Each bank then writes all 256 rows to zero, one per edge. The
steps are listed below.

========= =================================================================
Edge      Event
========= =================================================================
1, 2      the two synchronizer stages go high
3         the core reset register goes high, and the spine leaves reset
4         the slices' reset pin registers go high, and the banks leave
          reset
5 to 260  every bank writes rows 0 to 255 to zero
261       every slice raises ``init_done``
262       the spine registers the slices' ``init_done``
263       the core is initialized
264       ``snp_ready``, ``dw0_ready`` to ``dw3_ready`` and ``arm_ready``
          rise
========= =================================================================

Every core-side ready output is low up to edge 264 and high after it, so
edge 265 is the first edge at which a request can be accepted. Until then
``wake_valid`` and ``arm_rsp_valid`` stay low, a request presented at a
port is held by its valid signal, and an AHB-Lite access to a core-side
register completes with an ERROR response. ``STATUS.CORE_READY`` follows
the initialized core through a two-stage synchronizer on ``hclk``, so it
sets after the ready outputs rise.

The count is fixed. All eight banks leave reset at edge 4 and each sweep
has 256 rows, so it does not depend on the SRAM contents, on the requests
presented, on ``CTRL``, on ``hclk`` or ``hresetn``, or on how long
``rst_n`` was low. Because ``rst_n`` is asynchronous to ``clk``, a rise
within the recovery time of an edge may be taken at that edge or at the
next, so counted from the rise of ``rst_n`` the ready outputs rise after
the 264th or the 265th edge. With ``test_mode`` high the synchronizer is
bypassed, and the ready outputs rise after edge 262.

5.2 Fabric reset alone
----------------------

``hresetn`` is sampled on ``hclk`` and used directly as the synchronous
reset of the fabric registers, so the slave leaves reset in the same cycle
as its master and takes the first access after release. It resets the
AHB-Lite slave and the fabric registers (``CTRL``, ``IRQ_STATUS``,
``STATUS.INJ_DONE``). A pending injection or snapshot request is cancelled.
The core keeps running, and ``CTRL.SPILL_EN`` returns to 1 for it as
after a write (section 6). The counters, ``ECC_RECORD`` and ``ECC_CORRECTED``
keep their values and their snapshot copies. A double-bit error that
occurs while ``hresetn`` is low sets ``IRQ_STATUS.ECC_DOUBLE`` after the
release. One that is crossing when ``hresetn`` falls may set it or not.

``hclk`` may stop between AHB-Lite transfers while the core runs. A
double-bit error in that time sets ``IRQ_STATUS.ECC_DOUBLE`` once ``hclk``
runs again. The fabric takes the core's double-error request only while
the core is out of reset as the fabric sees it, so the power-up state of
either domain never sets ``IRQ_STATUS.ECC_DOUBLE``.

6 Registers
===========

Registers are 32 bits wide at word addresses. A read takes one wait state
and a write none. Only word accesses
(``ahb_size`` = 2) are supported. Any other size completes with an ERROR
response. Unmapped addresses and reserved bits read as zero and ignore
writes. *Core-side*
registers give an ERROR response while ``STATUS.CORE_READY`` is 0.

====== ============= ====== ====== ==== ========================================
Offset Name          Access Side   Rev  Fields
====== ============= ====== ====== ==== ========================================
0x000  ID            RO     fabric A    0x4442_5501
0x000  ID            RO     fabric B    0x4442_5502
0x004  CTRL          RW     fabric A, B bit 0 SPILL_EN (reset 1), bit 1 IRQ_EN
                                        (reset 0)
0x008  STATUS        RO     fabric A, B bit 0 CORE_READY, bit 1 SNAP_BUSY,
                                        bit 2 INJ_BUSY, bit 3 INJ_DONE
0x00C  IRQ_STATUS    RW1C   fabric A, B bit 0 ECC_DOUBLE
0x010  INJECT        WO     core   A, B bits 1:0, 1 single, 2 double; reads 0
0x014  SNAPSHOT      WO     core   A, B any write takes a snapshot; reads 0
0x018  ECC_RECORD    RO     core   A, B bit 31 VALID, bits 10:8 global bank,
                                        bits 7:0 set of the last double error
0x01C  --            --     --     A    unmapped
0x01C  ECC_CORRECTED RO     core   B    bit 31 VALID, bits 10:8 global bank,
                                        bits 7:0 set of the last read that
                                        corrected a single-bit error
0x020  COUNT0        RO     core   A, B lookups accepted on the observed ports
0x024  COUNT1        RO     core   A, B wakes handed off
0x028  COUNT2        RO     core   A, B arms answered ARMED or ARMED_SPILL
0x02C  COUNT3        RO     core   A, B arms answered ARMED_SPILL
0x030  COUNT4        RO     core   A, B arms answered REFUSED
0x034  COUNT5        RO     core   A, B disarms answered
0x038  COUNT6        RO     core   A, B reads that corrected a single-bit error
0x03C  COUNT7        RO     core   A, B double-bit errors cleared
====== ============= ====== ====== ==== ========================================

A write of ``CTRL.SPILL_EN`` reaches the core's synchronizer output within
three ``clk`` cycles of the ``hclk`` edge that completes it, and the
slices' pin registers at the third or fourth ``clk`` edge after that
``hclk`` edge. An arm uses the setting at its edge 5, counted from its
acceptance at the top, which ends its match stage. Counted from the edge
at which the slice's input FIFO takes the request, that is the second
edge when the bank reads it at once, and otherwise the edge after the
read. An arm whose edge 5 is the fourth ``clk`` edge after the write may
see either value, and one whose edge 5 comes later sees the new value.

``ahb_irq`` is ``IRQ_STATUS.ECC_DOUBLE & CTRL.IRQ_EN``, from a register,
one ``hclk`` edge after ``IRQ_STATUS.ECC_DOUBLE`` and ``CTRL.IRQ_EN``.

The counters are 32 bits and wrap. They are read through a snapshot. A
write to ``SNAPSHOT`` sets ``STATUS.SNAP_BUSY``, the core copies every
counter, ``ECC_RECORD`` and, in revision B, ``ECC_CORRECTED`` at one edge,
and ``SNAP_BUSY`` clears. A read of ``ECC_RECORD``, ``ECC_CORRECTED`` or a
counter while ``SNAP_BUSY`` is 1 gives an ERROR response, and each of them
reads the copy of the last snapshot, or 0 when none has been taken since
the last core reset. A write to ``SNAPSHOT`` while ``SNAP_BUSY`` is 1 is
ignored.

A write of 1 or 2 to ``INJECT`` sets ``INJ_BUSY`` and clears ``INJ_DONE``.
When the core has marked an arm, ``INJ_BUSY`` clears and ``INJ_DONE`` is
set. A write to ``INJECT`` while ``INJ_BUSY`` is 1, or of 0 or 3, is
ignored. Requests cross in both directions as level request and
acknowledge pairs that idle at 0, so a reset of either domain cancels an
injection or snapshot request and never creates one.

Each request and acknowledge passes a two-stage synchronizer into the
register that acts on it, which takes two or three cycles of the
receiving clock. ``SNAP_BUSY`` clears at most 7 ``hclk`` plus 6 ``clk``
cycles after the ``hclk`` edge that completes the write to ``SNAPSHOT``.
``INJ_BUSY`` clears at most 6 ``hclk`` plus 3 ``clk`` cycles after the
bank's arbiter takes the marked arm, and stays set until an arm is
marked. ``IRQ_STATUS.ECC_DOUBLE`` is set at most 3 ``hclk`` plus 2 ``clk``
cycles after the write-back edge of the operation that finds a double-bit
error, or at most 9 ``hclk`` plus 7 ``clk`` cycles after it while the
previous double-bit error is still being passed to the fabric.

7 Slice ports
=============

The slice ``dbu_slice`` has the ports below, all on its spine edge. ``b``
is the bank (0 or 1). Every slice port is registered inside the slice.

=================== ===== ===== ==========================================
Port                Dir   Width Function
=================== ===== ===== ==========================================
clk                 in    1     core clock
rst_n               in    1     synchronized core reset, active low
scan_en             in    1     scan shift enable
test_mode           in    1     test mode
scan_in             in    4     scan chain inputs
scan_out            out   4     scan chain outputs, tied low in the RTL
req{b}_valid        in    1     request present
req{b}_op           in    2     0 lookup, 1 arm, 2 disarm
req{b}_src          in    3     source class (table 7.1)
req{b}_kind         in    2     trigger kind of an arm
req{b}_set          in    8     set
req{b}_tag          in    35    tag
req{b}_ctx          in    8     context of an arm or disarm
req{b}_flip         in    2     injection marking of an arm
req{b}_credit       out   1     one pulse for each freed input FIFO entry
rsp{b}_valid        out   1     arm or disarm answered
rsp{b}_status       out   3     status (table 2.7)
evt{b}_ecc_single   out   1     a read corrected a single-bit error
evt{b}_ecc_double   out   1     a double-bit error was cleared
evt{b}_ecc_set      out   8     its set, valid with evt{b}_ecc_single
                                and with evt{b}_ecc_double
cfg_spill_en        in    1     spill buffer enabled, registered at the
                                pin and used at the edge that ends an
                                arm's match stage
init_done           out   1     both banks have ended their sweep
wake_vec            out   256   contexts woken in this cycle
=================== ===== ===== ==========================================

The source classes are listed below.

===== ==============================================
src   Source
===== ==============================================
0     snoop, reading
1     snoop, invalidating
2-5   device-write port 0 to 3
6     arm/disarm port
===== ==============================================

The slice's input FIFO holds 4 requests for each bank. After reset the
spine holds 4 credits for each bank, spends one for each request it
launches and gets one back for each ``req{b}_credit`` pulse. ``rsp{b}``
answers arms and disarms in the order in which that bank received them.
``wake_vec`` is a pulse for each woken context, one cycle long.
``evt{b}_ecc_single``, ``evt{b}_ecc_double`` and ``evt{b}_ecc_set`` are
registered at the bank's write-back edge, with ``wake_vec`` and
``rsp{b}``.
