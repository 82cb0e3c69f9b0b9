.. ============================================================================
.. plan.rst : specification, floorplan and clocking of the doorbell unit
.. ============================================================================

=======================================
Multihull-DBU Implementation Plan
=======================================

1 Design
========

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 at 1.125 GHz. Up to 256 engine contexts arm
one-shot monitors on 64-byte lines and sleep. Every line address seen on
the CXL.cache host-to-device snoop channel and on four device-write ports
is looked up against the armed monitors, and a hit wakes its context
through a ready bitmap that hands one context per cycle to the engine
scheduler. The ports, registers and ordering rules are specified in the
Multihull-DBU Interface Specification. This document gives the structure,
the sizes and the margins that follow from them.

The unit is built as two levels. The slice is hardened once and placed
four times, twice as drawn on the west side and twice mirrored on the east
side.

The levels are listed below.

========= =========== ==================================================== ===============
Level     Module      Contents                                             Planned cells
========= =========== ==================================================== ===============
Partition dbu_slice   two banks (four SRAMs), spill buffer, wake vector    24,000
Top       dbu_top     slices u_slice0 to u_slice3 and the spine            16,000 own
========= =========== ==================================================== ===============

Slice 0 is north-west, slice 1 south-west, slice 2 north-east and slice 3
south-east. The slice's sizing parameter is ``SPILL_DEPTH`` (accepted 8 to
32), set in ``dbu_slice`` because the top instantiates the slice with no
parameter override.

2 Clocks, modes and resets
==========================

2.1 Clocks and modes
--------------------

The clocks are listed below. SDC clock names equal the port names, and
the SDC is in ps.

======= ====== ============ ========== ===================== ==============
Clock   Port   func period  shift      Setup uncertainty     Hold
======= ====== ============ ========== ===================== ==============
Core    clk    888.8 ps     10 ns      27 ps                 8 ps
Fabric  hclk   2.5 ns       10 ns      75 ps                 8 ps
======= ====== ============ ========== ===================== ==============

The fabric clock is asynchronous to the core clock. The two modes are
``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1).
Setup is signed off at SS (0.63 V, 100 C) with 5% on-chip variation on
cells and nets, and hold at SS and FF. The SRAM has only a typical timing
view and is derated by 10%.

2.2 Resets
----------

``rst_n`` is asserted asynchronously and released through
``dbu_reset_sync``. Its assertion also forces every core-side ready
output, ``wake_valid`` and ``arm_rsp_valid`` low through a gate, so no
transfer completes at the first edge of a reset. All other core flip-flops
use the synchronized reset synchronously, because no ASAP7 scan flip-flop
has an asynchronous reset. ``test_mode`` bypasses the synchronizer.

``hresetn`` is synchronous to ``hclk`` and is the fabric domain's
synchronous reset with no synchronizer, so the AHB-Lite slave leaves reset
in the same cycle as its master.

2.3 Crossings
-------------

Every crossing between the two clocks uses a request and acknowledge pair
of levels that idle at 0, each through a two-stage ``dbu_sync``. Data that
crosses (the injection setting, the snapshot registers) is held stable
while its request or acknowledge says so. The crossings are listed below.

=================== =========== ===========================================
Crossing            Direction   Scheme
=================== =========== ===========================================
SPILL_EN            to core     static setting, synchronized
injection request   to core     level request and acknowledge
snapshot request    to core     level request and acknowledge
snapshot data       to fabric   held while the acknowledge is high
double-error event  to fabric   level request and acknowledge
init done           to fabric   synchronized level
core reset          to fabric   asynchronous assertion, synchronized release
=================== =========== ===========================================

3 Pipeline
==========

3.1 Lookup pipeline
-------------------

The lookup pipeline is listed below, with edge 0 the acceptance edge.

==== ======= ================ ===============================================
Edge Stage   Level            Work in the cycle before the edge
==== ======= ================ ===============================================
0    In      top, at the port port register captures the request
1    Route   top              hash, queue of the target bank written
2    Issue   top, beside the  bank arbiter picks among six sources,
             slice            launch register
3    Receive slice, at pins   slice input FIFO written
4    Read    slice            SRAM address captured, spill compare
                              registered
5    Match   slice            SRAM data corrected, tags compared, action
                              registered
6    Wake    slice, at pins   row written back, contexts decoded,
                              ``wake_vec`` registered
7    Ready   top, mid-spine   four ``wake_vec`` ORed into the ready bitmap
==== ======= ================ ===============================================

The ready bit is set 7 edges after acceptance for every bank. The
handoff selection at mid-spine moves the context into the wake output
register at the north edge at edge 8, and the scheduler can take it at
edge 9, against the limit of 9. The output register spends the two spare
edges outside the bank's read-to-write loop. It was added because the
selection and the 180 um from mid-spine to the north pins missed the
wake output budget by 121 ps at placement.

3.2 Bank pipeline
-----------------

A bank is a 4-way, 256-set table in two 256 x 128 SRAMs addressed alike.
SRAM a holds ways 0 and 1 and SRAM b ways 2 and 3, one 64-bit slot each.
A slot holds valid, tag (35 bits), context (8), trigger kind (2),
reserved zeros and the 7 check bits of a (64,57) SEC-DED code. The SRAM
has no write mask, so every write is a whole row built from the data just
read.

The bank pipeline has three stages in the SRAM's cycle. Read (RD) drives
the address and searches the spill buffer. Match (MT) corrects and
compares the data that RD read and decides the action. Write-back (WB)
encodes and writes the new row into one or both SRAMs and updates the
spill buffer. It has exactly these stalls and bypasses.

* RD does not issue at an edge at which WB writes an SRAM, because the
  SRAM has one port.
* When the operation in MT has the same set as an operation in WB that
  writes, MT takes WB's new row in place of the SRAM data.
* RD compares against the spill buffer's next state, which includes the
  updates that both banks' WB stages make at the same edge.
* MT applies the spill updates of both banks' WB stages, entry by entry,
  to its registered search result.
* A free spill entry is taken in WB from the live valid bits, bank 0
  before bank 1, through two write ports. An arm that finds none there is
  refused.

The arm response leaves the bank at the WB edge, so a lookup accepted
after the response always sees the arm.

3.3 Match timing
----------------

Match is one cycle and is the slice's critical path. Its budget at SS is
derived below.

=========================================== ==========
Item                                        ps
=========================================== ==========
Period                                      888.8
Setup uncertainty                           -27.0
SRAM clock to output, 218 ps derated 10%    -240.0
Flip-flop setup and clock skew allowance    -40.0
Left for syndrome, correction and compare   581.8
=========================================== ==========

Syndrome, correction and a 35-bit compare take about 553 ps in LVT and
753 ps in RVT at SS, so the path is built from LVT cells, with SLVT where
needed within the limit of 35% of all cells. The comparison does not wait
for the correction. Because the code is linear, the corrected field equals
the key exactly when the raw field differs from the key in no bit and the
syndrome names no bit of the field, or differs in one bit and the syndrome
of the word with the key in its place is zero. That second syndrome is
built beside the first, straight from the SRAM data and the key's check
bits, so the error decode and the correction leave the path. If Match
were ever split, every stage between RD and WB would need the bypasses and
a register of the row written in the previous cycle, and the pipeline
model would be changed first.

3.4 Queues and credits
----------------------

Each observed port drains into one of eight queues of its own, selected by
the hash, so a busy bank does not block a port whose next request goes
elsewhere. The arm port is the sixth source of every bank arbiter.

The credit loop from a launch to the reuse of its credit is 4 edges: the
slice FIFO is written one edge after launch, the entry leaves it one edge
later, the credit pulse is registered at that edge and again on the spine
side at the next. Each slice input FIFO therefore holds 4 requests, and 4
credits sustain one launch per cycle and bank.

The offered load of 4.5 lookups per cycle is 0.56 operations per bank
and cycle. A hit adds about three bank cycles (its write-back, then the
re-arm's read and write), so with 5% hits each bank is busy about 65% of
its cycles. The queue depth sets how often a port must drop ready. The
workload run of the testbench measures the rate.

3.5 Wake handoff
----------------

The ready bitmap holds one bit per context. A context is withheld from the
handoff while an arm or disarm of it is in flight, so that the scheduler
never sees a wake before the response of the arm that put the context to
sleep. The four ``wake_vec`` outputs are ORed straight into the bitmap,
about 95 um from each slice's registers, with about 150 ps of the period
left to the slice.

4 Floorplan
===========

4.1 Slice
---------

The slice core is sized from its synthesized cell area with scan
flip-flops at 56% starting utilization, counting the SRAMs. The four SRAMs
are 16.72 x 84 um each, 5,618 um2 in all. With about 4,400 um2 of cells
the core is about 17,900 um2, or 105 um wide by 172 um tall. The height is
set by the two banks stacked north (bank 0) and south (bank 1), each 84 um
tall.

Each bank is a pair of SRAMs facing each other across a channel of about
26 um that holds the bank's pipeline. In the west orientation SRAM a
stands at the west edge in MY with its pins east, and SRAM b stands east
of the channel in R0 with its pins west. The SRAMs are not rotated,
because their pins are on M4. Requests and results cross over SRAM b on
M5 and M6. A strip of about 40 um along the spine edge holds the receive
FIFOs beside each bank's pins, the spill buffer in the middle and the
wake-vector registers at the middle of the edge. All slice pins are on the
spine edge.

4.2 Top
-------

The die is about 240 um wide by 358 um tall. Slices 0 and 1 stand at the
west edge, and slices 2 and 3 are their mirrored (MY) copies at the east
edge, each with its pins on the spine edge. The channel between the north
and south slices is at most 10 um and holds no logic. The spine is about
30 um wide and runs the full height.

* North end: snoop and arm port registers, arm ordering, AHB-Lite block
  and counters.
* Beside each slice's request pins: that bank's queues, arbiter and launch
  register.
* Middle: the ready bitmap and handoff.
* South end: device-write port registers.

Top-level pins lie within the spine's span on the north edge (snoop, arm,
wake, AHB-Lite, clocks, resets, scan) and the south edge (device writes).
The top routes M1 to M7, and M7 over the slices carries the long
north-south buses. The slice routes M1 to M6. M8 and M9 carry power.

4.3 Die outline
---------------

The outline follows from the slice's starting utilization and the
spine's routing. It is derived below from the netlist of SPILL_DEPTH 23
(run 006 C and run 021 E).

========================================== ================
Quantity                                   Value
========================================== ================
Slice cell area with scan flip-flops       3,416 um2
Slice SRAM area                            5,618 um2
Slice core at 56% utilization              16,139 um2
Slice core height (two banks and halos)    172.26 um
Slice core width                           93.69 um
Slice die with 1.08 um margins             95.85 x 174.42 um
Channel between north and south slices     4.32 um
Die height, 2 slices, channel, margins     355.32 um
Die width at 2:3                           236.90 um
Spine width (die width less two slices)    43.04 um
Die area                                   84,174 um2
========================================== ================

The slice came out about 9 um narrower than the 105 um first planned,
because its cells take 3,416 um2 against the 4,400 um2 estimated. The
spine was widened to keep the die at 2:3 as planned. At 43 um its global
route ended with 11 gcell edges over their adjusted capacity and none short
of tracks, so the routing would also close on a narrower spine. The
narrowest spine that routes has not been searched, and the outline is
kept at 2:3.

5 Clock, power, threshold voltage and scan
==========================================

The core clock enters at the north edge and runs as a trunk down the spine
to its middle, and from there to the four slice clock pins at the middle
of each spine edge and to the spine's leaf clusters. The top's tree drives
each slice pin early by the slice's own insertion delay. Inside the slice,
the SRAM clock pins join the register tree. The fabric clock serves only
the north end of the spine.

The static IR-drop limit of 3% is shared as 1% inside the slice and 2% at
the top, with each SRAM taken at 3 mW. The slice grid has M1 and M2 rails
and M5 and M6 straps, which are its supply pins. The top adds M7 straps
at a pitch fixed here for the slice, and M8 and M9 straps fed at M9. The
slice's drop analysis feeds its M6 straps only where the top's M7 straps
cross them.

LVT and RVT cells serve by default, and SLVT cells are kept to at most 35%
of all cells. Flip-flops are swapped for scan flip-flops after the
floorplan and stitched by placement after a first global placement. The
synchronizers' first stages are left out of the chains. The slice has 4
chains, and the top adds 4 core chains and 1 fabric chain to the 16 slice
chains at its ports.
