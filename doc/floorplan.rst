.. ============================================================================
.. floorplan.rst : floorplan, power grid and scan of both levels
.. ============================================================================

==========================================
Multihull-DBU Floorplan
==========================================

1 Design
========

The unit is laid out in two levels. The slice ``dbu_slice`` is placed as a
hard block with its four SRAMs, and the top ``dbu_top`` places it four
times around a north-south spine that holds the crossbar, the queues and
the ready bitmap. The slices on the east side are mirrored copies, so every
slice has its pins on the spine edge. All sizes below come from the layout
scripts in ``flow/``, which derive them from the netlists and find every
object by query, and the figures come from the runs named in section 7.

2 Slice
=======

2.1 Core size
-------------

The core height is fixed by the two banks, which stand one above the other.
Each bank is 84 um tall (the height of ``fakeram_256x128``), and each SRAM
has a 2 um halo, so the core is 2 x 84 + 2 x 2 = 172 um, rounded up to 638
rows of 0.27 um. The width follows from the cell area at a starting
utilization of 56%, counting the SRAMs. Every ``DFFHQN`` of the netlist is
counted at the size of the ``SDFH`` that replaces it after the floorplan,
so that the utilization already holds with scan.

The derivation for the current netlist is given below.

======================================= ==============
Quantity                                Value
======================================= ==============
Cell area with scan flip-flops          2,756.0 um2
SRAM area (4 x 16.72 x 84 um)           5,617.9 um2
Starting utilization                    56%
Core area (sum / 0.56)                  14,958 um2
Core height                             172.26 um
Core width                              86.832 um
Die margin                              1.08 um
Die                                     88.992 x 174.420 um
======================================= ==============

The cell area is about 63% of the 4,400 um2 that was estimated before
synthesis, so the slice is about 16 um narrower than the 105 um first
planned. The strip along the spine edge takes the difference.

2.2 SRAM placement
------------------

Each bank is a pair of SRAMs that face each other across a channel. SRAM
a stands at the west edge in orientation MY, so that its pins face east,
and SRAM b stands past the channel in R0 with its pins facing west. The
SRAMs are not turned, because their pins are on M4. Bank 0 is north and
bank 1 south. The bank and the SRAM are read from the instance path of each
``fakeram_256x128``.

The placed positions are listed below (lower left corner, slice frame).

============================ ===== ===== ============== ===========
Instance                     Bank  SRAM  Position (um)  Orientation
============================ ===== ===== ============== ===========
u_bank0.u_sram_a.u_macro     0     a     1.080, 89.328  MY
u_bank0.u_sram_b.u_macro     0     b     43.800, 89.328 R0
u_bank1.u_sram_a.u_macro     1     a     1.080, 1.104   MY
u_bank1.u_sram_b.u_macro     1     b     43.800, 1.104  R0
============================ ===== ===== ============== ===========

The SRAM positions are snapped so that their pins meet the M4 tracks. The
north SRAMs are therefore 0.012 um below the top of the core, where no row
fits.

2.3 Channels and strip
----------------------

The slice is divided into columns from west to east, as listed below.

================ ============ =================================================
Column           Width (um)   Contents
================ ============ =================================================
SRAM a           16.72        ways 0 and 1 of each bank
Channel          26.00        bank pipeline: read, match, write-back, ECC
SRAM b           16.72        ways 2 and 3 of each bank
Strip            27.39        input FIFOs, spill buffer, wake vector
================ ============ =================================================

The 2 um halos leave 22 um of rows in the channel and 25.4 um in the strip.
Rows are cut at every halo, and the taps stand at most 25 um apart, so
every row has a tap within 30 um. Requests and results cross SRAM b on M5
and M6, which its obstruction leaves free. The strip holds no placement
region, and the placer arranges its cells by their connections to the
pins and to the channel.

2.4 Pins
--------

All slice pins are on the east edge, on M4. The pins are grouped in zones
along the edge, as listed below, with y measured from the bottom of the die.

========================== ================== =================================
Ports                      Zone (um)          Placement
========================== ================== =================================
``req0_*, rsp0_*, evt0_*`` 115.3 to 145.3     beside the middle of bank 0
``wake_vec[255:0]``        65.2 to 109.2      in bit order, middle of the edge
``rst_n, scan_*, cfg_*,``  65.2 to 109.2      middle of the edge
``test_mode, init_done``
``clk``                    87.2               centre of the edge
``req1_*, rsp1_*, evt1_*`` 29.1 to 59.1       beside the middle of bank 1
========================== ================== =================================

Because the east copies are mirrored about the north-south axis, every bit
of the wake vector leaves a west slice and its east copy at the same
height. Each bank's zone is 30 um long and centred on the bank, so that the
spine's queues for the eight banks can spread along the spine.

2.5 Power grid
--------------

The slice grid is listed below. The M6 straps are the slice's supply pins.

====== ============ ============ ============ ===============================
Layer  Width (um)   Pitch (um)   Offset (um)  Role
====== ============ ============ ============ ===============================
M1     0.018        0.54         0            rails along the rows
M2     0.018        0.54         0            rails along the rows
M5     0.120        5.4          0.300        north-south straps, also over
                                              the SRAMs, meeting their M4
                                              rails
M6     0.288        5.4          0.513        east-west straps, supply pins
====== ============ ============ ============ ===============================

Vias join M1 to M2, M2 to M5 and M5 to M6, and each SRAM's M4 rails to the
M5 straps above it, outside a 2 um halo.

2.6 Routing layers
------------------

Signals in the slice route on M2 to M6. M7 and above stay free for the top.

3 Top
=====

3.1 Die
-------

The die is two slices wide plus the spine, and two slices tall plus the
channel between them. The spine is planned at 30 um, and it is widened
until the die is 2:3, because the outline is fixed at about 2 wide by 3
tall. With the narrower slice this gives a spine of 56.754 um.

The derivation is given below.

======================================= ========================
Quantity                                Value
======================================= ========================
Slice                                   88.992 x 174.420 um
Channel between north and south slices  4.32 um (16 rows)
Die height (2 x 174.42 + 4.32 + 2 x 1.08) 355.320 um
Die width at 2:3                        236.898 um
Spine (236.898 - 2.16 - 2 x 88.992)     56.754 um
Die area                                84,175 um2
======================================= ========================

At 30 um the spine would make the die 210.1 um wide (aspect 0.59). The
spine's cells fill about 23% of its rows.

3.2 Slice placement
-------------------

The slices stand in the corners of the core, as listed below. The channel
between the north and the south slice of each column is under a hard
placement blockage and holds no logic.

========== ============ ================ ===========
Instance   Corner       Position (um)    Orientation
========== ============ ================ ===========
u_slice0   north-west   1.080, 179.808   R0
u_slice1   south-west   1.080, 1.104     R0
u_slice2   north-east   146.826, 179.808 MY
u_slice3   south-east   146.826, 1.104   MY
========== ============ ================ ===========

3.3 Spine
---------

The spine runs the full height between the slice columns. Its logic is
placed by the timing-driven placer with no region. Regions that held the
north port registers, arm ordering, AHB-Lite block and counters at the north
end, the device-write port registers at the south end, the ready bitmap in
the middle, and each bank's queues and arbiter beside its slice's pins were
tried on an earlier netlist. They put the combinational logic between the
registers of different regions, and the worst setup slack of that netlist
fell from -164 ps to -903 ps. They were taken out, and the placer now gathers the queues and the ready bitmap near
the middle of the spine, between the four slices' pins.

3.4 Pins
--------

All top pins lie on the north and south edges within the span of the
spine, on M5 and M7. The device-write ports (``dw*``) are on the south
edge, and every other port is on the north edge. The core clock enters at
the middle of the north edge.

3.5 Power grid
--------------

The top grid is listed below. It is fed at the M9 straps, which are the
top's supply pins.

====== ============ ============ =============================================
Layer  Width (um)   Pitch (um)   Role
====== ============ ============ =============================================
M1     0.018        0.54         rails along the spine's rows
M2     0.018        0.54         rails along the spine's rows
M5     0.120        5.4          straps in the spine
M6     0.288        5.4          straps in the spine
M7     0.544        27.0         straps over the whole die, meeting the
                                 slices' M6 pins
M8     1.6          27.0         east-west straps
M9     1.6          27.0         north-south straps, supply pins
====== ============ ============ =============================================

The vias from M6 to M7 are laid at a cut pitch of 0.078 um and those from M8
to M9 at 0.114 um, because the default arrays break the cut spacing rules.
VSS straps on M7 and M9 are centred on the die's middle line and every
27 um from it, and VDD straps lie half way between. The pattern is
symmetric about the middle line, so each slice and its mirrored copy meet
the top's M7 straps at the same places in their own frame.

The slice's drop analysis feeds its M6 straps only where the top's M7
straps cross them. These positions are listed below, in the slice frame.

====== ===================================
Net    M7 strap centres, x in the slice (um)
====== ===================================
VSS    9.369, 36.369, 63.369
VDD    22.869, 49.869, 76.869
====== ===================================

3.6 Routing layers
------------------

Signals at the top route on M2 to M7. M8 and M9 carry only the power grid.

4 Scan
======

Flip-flops are replaced by scan flip-flops after the floorplan, each
``DFFHQNxN`` by the ``SDFHxN`` of the same threshold voltage, with SE on
``scan_en``. First stages of synchronizers (``*meta_q*``) stay as they are,
and so do the asynchronous-reset flip-flops of the reset synchronizer,
which are no ``DFFHQN``. After a first placement the flip-flops of each
clock are ordered along a serpentine of 10 um bands and cut into chains of
equal length. Each chain holds flip-flops of one clock only, found by
tracing the clock pin back to its port through buffers and clock gates.

``SDFH`` has only QN, so each stage inverts. A chain of odd length ends in
an inverter in front of its ``scan_out``, so that every chain shifts its
input out unchanged after as many cycles as it has flip-flops.

The chains of the current runs are listed below.

======== ====== ====== ============ ==============
Level    Chain  Clock  Flip-flops   End inverter
======== ====== ====== ============ ==============
slice    0      clk    624          no
slice    1      clk    625          yes
slice    2      clk    625          yes
slice    3      clk    625          yes
top      16     clk    1714         no
top      17     clk    1715         yes
top      18     clk    1715         yes
top      19     clk    1715         yes
top      20     hclk   65           yes
======== ====== ====== ============ ==============

Chains 0 to 15 of the top are the slices' own chains at the slice ports.

5 Placement
===========

Global placement is timing driven at the slow corner, with a target
density of 0.62. Both levels are timed with ideal clocks, and the top reads
the slice as its placed abstract (LEF and a slow-corner Liberty view). The
results of the current runs are listed below.

============================= ================ ================
Figure                        Slice            Top
============================= ================ ================
Placed cells (no taps)        21,363           26,295
Cell area                     2,940 um2        4,375 um2
Utilization with macros       57.8%            80%
Setup WNS, flow SDC           +26.0 ps         -301.8 ps
Setup TNS, flow SDC           0 ps             -11,946 ps
Setup WNS, func mode          +26.0 ps         -121.4 ps
Setup TNS, func mode          0 ps             -1,469 ps
============================= ================ ================

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so at the top it
also times ``scan_en`` into the slices at the functional period, against
the slice view's setup time of about 380 ps at that pin. These four paths
are the worst of the flow SDC (-302 ps). In func mode the worst paths are
the ``wake_ctx`` outputs (-121 ps), whose handoff logic sits near the
ready bitmap at mid-spine, about 180 um from their pins on the north
edge, and the group flags of the ready bitmap (-53 ps). All 48 failing
endpoints of func mode lie in the ready bitmap and the wake outputs. The
slice meets its period at placement, and its worst paths are its
``wake_vec`` outputs (+26 ps).

6 Checks
========

After global placement the flow stops on any of the faults below. Each
check was seen to fail on a bad input, in a session that loaded the placed
slice, spoiled it as listed and ran the same hook.

====================================== ======================================
Fault                                  Seen on
====================================== ======================================
An unconstrained endpoint              the slice SDC without the wake_vec
                                       output delays
A constraint that matches nothing      a port name that does not exist, and
                                       an earlier top SDC that derated the
                                       SRAM cell, which the top lacks
An illegal macro                       an SRAM moved onto its neighbour
An unconnected supply pin              one cell's VDD disconnected
====================================== ======================================

``scripts/check_floorplan.tcl`` holds the placed design and the flow's
settings to this floorplan. It reads the DEF after global placement and
checks the routing layers, pin layers, pin sides and zones, SRAM or slice
positions and orientations, the channels, the halos, the tap distance, the
slice's utilization (56% within 2 points) and the scan chains traced from
``scan_in`` to ``scan_out``. It fails on a missing input, and
``check-floorplan-selftest`` shows that it fails on a turned SRAM.

7 Runs and pictures
===================

The figures in this document come from ``make slice-place slice-report``
on the slice netlist with SHA-256 453bba37a7b6, and ``make top-place
top-report`` on the top netlist with SHA-256 9f100cfd7459, with the slice
abstract of that slice run. The func-mode figures come from the same
databases timed with the func mode of the SDC. The pictures are made by
``make flow-images`` from the same runs.

The placed slice is shown below, with the four SRAMs, the channel, the
strip and the pins on the east edge.

.. image:: images/dbu_slice_placed.png
   :width: 40%

The placed top is shown below, with the four slices and the spine.

.. image:: images/dbu_top_placed.png
   :width: 60%
