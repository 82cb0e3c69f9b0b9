.. ============================================================================
.. 053-release-1.4-layouts.rst : layouts of the gated slices and tops
.. ============================================================================

========================================================
Run 053: Release 1.4's Layouts with Clock Gates
========================================================

1 Commands
==========

Release 1.4 lays out both levels of both grades again from the gated RTL
(commits e12344e to 1309241). Every layout below was built in a fresh
clone of the commit named, with an empty build folder and the default
thread counts::

    make slice-final && make top-final flat-timing slice-tree-estimate clock-tree
    make slice-final GRADE=1200 && make top-final flat-timing slice-tree-estimate clock-tree GRADE=1200

A slice takes about two minutes from synthesis to its merged GDS and a
top about five. Timing figures are sign-off's own (``--only slack``) for
the slices alone, and the project's flat timing for the tops. Power comes
from ``--only power`` runs, which are not the release's.

2 First slice
=============

The first gated slice (commit e12344e with the scan fix below) failed
every gate-level run on its routed netlist, while its synthesis netlist
passed all twelve. The SRAM clock pins had been hung on the nearest leaf
of the tree, and three of the four nearest leaves lay behind clock gates::

    BUFx8_ASAP7_75t_SL sram_clock_buffer_0 (.A(clknet_0__03466_), ...
    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 258 errors

The SRAMs now hang only on leaves that reach the clock port through
buffers alone (commit f485a47). The same slice also gave one chain of odd
length (2,953 flip-flops), whose end inverter had the same name as its
output net, which the netlist reader refuses. The net is now named apart.

With both fixed, the 1.125 GHz slice gave the figures below against
release 1.3's (run 050).

=========================== ============ ============
Figure, 1.125 GHz slice     Release 1.3  First gated
=========================== ============ ============
Workload power (mW)         33.417       29.371
Macro (SRAM) power (mW)     24.669       24.666
Logic power (mW)            8.748        4.704
Clock power (mW)            1.859        0.903
Sequential power (mW)       4.358        1.439
Combinational power (mW)    2.532        2.363
=========================== ============ ============

3 Slice repairs
===============

Four causes were found on the slices, each from its worst paths.

- A chain that ended on a gated flip-flop missed the scan output's
  functional budget (-31 ps at 1.2 GHz from ``u_spill.g_entry[2].key_tag``
  to ``scan_out[2]``), because a gated flip-flop is clocked later. Each
  chain now ends on the free-running flip-flop nearest its end (commit
  ac7e5e8).
- The slice's internal paths met sign-off alone but not the grade's flat
  bar: the SRAM read paths into the write-back decision reached +8.8 ps at
  1.125 GHz against +26.5. The slice ECO now runs in both grades and swaps
  the cells of internal paths to SLVT until they keep a margin over the
  flat bar in its own timing (commits 9c57fc0, 054be6d, 8f2aae9). At
  1.2 GHz the layout mode's scan enable paths had filled the ECO's list of
  failing ends and hidden every functional one, so the swap now judges
  func mode.
- The repair guard, which keeps cells with over 60 ps of setup slack from
  being resized, was measured against a build without it: the SLVT share
  of the 1.125 GHz slice was 10.1% with it and 12.4% without.
- The layout mode timed setup from ``scan_en`` into the gates' test
  enables and the scan enables at the functional period, which neither
  sign-off mode does. It is left out in both levels (commits 4d42e9f and
  7af6cd5); hold is still repaired.

============================ ============ ============ ============
Slice, sign-off alone (ps)   Before ECO   ECO, 31.5    ECO, 20.1
============================ ============ ============ ============
1.125 GHz internal setup     +8.8         +35.8        --
1.2 GHz internal setup       +0.9         --           +22.7
============================ ============ ============ ============

4 Slice tree and offset
=======================

Each gate adds its own delay and a subtree, so the slice's tree grew from
release 1.3's 143.7 ps to about 185 ps. The top had aimed the slice clock
pins by the slowest sink of the slice's view, 202.7 ps, which left the
slices 19.0 ps ahead of the spine at 1.125 GHz. The pins are now aimed by
the tree typed in ``constraints/slice_budgets.tcl`` and measured on the
routed tops (commit d4c59e2), which brought the mean register arrivals
level::

    flat_SS    slice_sinks              11828    331.1    349.3    378.5     47.4
    flat_SS    spine_flip_flops          6659    341.0    349.8    359.1     18.1

The boundary paths keep far more than the 10 to 30 ps that finding P2
feared: at 1.125 GHz the wake paths keep at least +204 ps of setup and
+66 ps of hold, and the request paths +220 ps and +149 ps (run of commit
bdb9830), so the offset is balanced.

5 Tops
======

The figures below are flat timing of each layout, in ps.

======== ========= ================== ================== ==================
Grade    Commit    func setup / hold  shift setup / hold Budgets, tree
======== ========= ================== ================== ==================
1.125    bdb9830   +28.0 / +8.8       +73.5 / +8.8       pass, 185.9 (196.7 typed)
1.2      bdb9830   +18.0 / +9.1       +99.2 / +9.1       scan_out 145.6 over 141.7
1.125    d4c59e2   +28.0 / +8.8       +81.8 / +8.8       pass, pass
1.2      d4c59e2   -41.2 / +6.0       -41.2 / +6.0       --
1.125    7af6cd5   +27.9 / +9.7       +77.9 / +9.7       scan_in 254.6 over 243.8
1.2      7af6cd5   +20.4 / +7.5       +63.3 / +7.5       pass, 175.0 (199.8 typed)
1.125    1309241   +27.5 / +9.0       +70.3 / +9.0       rst_n 269.6 over 266.3
1.2      1309241   +20.4 / +7.5       +91.4 / +7.5       pass, 175.1
1.125    332c8e5   +33.4 / +9.9       +88.9 / +9.9       pass, 180.8
1.2      332c8e5   +20.4 / +7.5       +91.4 / +7.5       pass, 175.1
======== ========= ================== ================== ==================

At 1.2 GHz the top's path from ``scan_en`` into the slices' ``scan_en``
pins led the repair at -260 to -290 ps, so the repair never reached the
spine's ready map and device-write port paths, which failed by up to
-41 ps. With scan enable setup out of the layout mode the grade closed.
At 1.125 GHz the hold buffers behind ``scan_in`` took it past its budget
in flat timing, so ``scan_in`` gets the 20 ps earliest change that the
1.2 GHz grade already had (commit 1309241). The 1.125 GHz grade's
``rst_n`` then came 2.7 to 3.3 ps over its budget flat, and its layout
mode now keeps 10 ps in hand on inputs, as the 1.2 GHz grade keeps 25
(commit 332c8e5). That commit's layouts are the release's.

6 Offset of the release layouts
===============================

The top's clock script delays the spine's root by whole buffers until
no slice pin comes late, then adds delay buffers in front of a pin only
while it is more than 10 ps early. The release layouts came out as
below (``make clock-tree``, mean register arrival at SS, ps).

======== ============= ============= ============== ===============
Grade    Slices        Spine         Slices ahead   Pins at CTS
======== ============= ============= ============== ===============
1.125    348.1         364.8         16.7           5.6 ps early
1.2      341.0         355.5         14.5           4.0 ps early
======== ============= ============= ============== ===============

Neither grade is balanced to within 10 ps, although the boundary paths
would allow it. The pins stood within the script's tolerance at the
tree builder's estimate, and the routed slices came about 10 ps further
ahead. The aim 10 ps late of commit 332c8e5 moved no pin at 1.2 GHz,
which stayed inside the same tolerance. At 1.125 GHz it added a fourth
buffer at the spine's root, so the spine came later and the offset grew
from 0.5 ps (commit d4c59e2, before the slice's input fixes) to 16.7 ps.
A tighter tolerance (3 ps,
aimed 13 ps late) was started but not finished before the release runs
had to begin, so the offset stays open at the figures above.

