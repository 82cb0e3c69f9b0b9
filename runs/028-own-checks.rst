.. ============================================================================
.. 028-own-checks.rst : own checks and hand-off of the final layouts
.. ============================================================================

===============================================
Run 028: Own Checks and Hand-off of Both Levels
===============================================

1 Design
========

The project's own checks measure what the sign-off command does not, on
the final layouts of both levels. ``make own-checks`` runs each of them
and its self-test, every one even after a failure, and ``make signoff``
runs it between the slice's and the top's whole runs. ``make handoff``
then collects each level's files into ``build/handoff`` with a manifest.

The slice's routed database is that of a build at commit d2bd097. Its
final DEF, GDS and views were made again at 6dfc788, and the whole top
from its netlist at 93d8570. Neither commit changes the design, the
constraints or a layout setting. The own checks ran at 93d8570 and the
hand-off at 65631f3, both on a clean tree. The sign-off command itself
was not run.

2 Results
=========

The checks and their results are listed below.

============================ ======== ==========================================
Target                       Result   Figure
============================ ======== ==========================================
flat-timing                  pass     setup +13.4 ps (func, SS), hold +10.3 ps
                                      (func, FF)
scan-sim                     pass     21 chains, 738 each in the slices, 1,657
                                      in chains 16 to 19, 65 in chain 20
vt-share-final               pass     SLVT 11.4% in the slice, 11.7% in the
                                      whole unit, limit 35%
utilization                  figures  slice 58.9%, spine 34.6%
clock-tree                   figures  see below
xcheck-final                 pass     427 cycles after reset with no unknown
                                      control output
check-floorplan-final        FAIL     slice: utilization and scan_chains, top
                                      passes all 10 items
============================ ======== ==========================================

Every self-test (flat timing, scan shift, SLVT share, utilization, clock
tree, four-state check, floorplan check and hand-off) failed on its bad
inputs as it must.

2.1 Utilization
---------------

The slice's utilization is its cell area, taps and SRAMs over its core
area. The spine's is the cell area of the top's own cells and taps over
the core less the four slice outlines and the two hard placement
blockages of the channels, all read from the routed top. Fill and decap
cells count as free space. The figures are listed below.

================ ============ ============
Quantity         Slice        Top
================ ============ ============
Core area        16,139 um2   82,900 um2
SRAMs or slices  5,618 um2    66,873 um2
Channels         --           821 um2
Spine area       --           15,206 um2
Cell area        3,812 um2    5,163 um2
Tap area         84 um2       95 um2
Utilization      58.9%        34.6%
================ ============ ============

The plan sizes the slice at a starting utilization of 56%. The placed
slice of the same build stands at 57.9% and passes the floorplan check's
56% within 2 points. The clock tree and the repairs after it take the
routed slice to 58.9%. The plan gives no limit for the final layout or
for the spine.

2.2 Clock tree
--------------

Insertion delay is the rising clock arrival at each sink, from the clock
port, in func mode with the extracted parasitics and without the SDC's
on-chip variation derates. Skew is the largest less the smallest arrival
of a group. The figures are listed below, in ps.

=================================== ======== ================ ================
Group                               Sinks    SS min/max/skew  FF min/max/skew
=================================== ======== ================ ================
slice, flip-flops                   2,952    143.0 155.0 12.0 86.6 101.1 14.4
slice, SRAM clock pins              4        148.7 156.2 7.4  94.4 101.7 7.2
top, slice clk pins                 4        159.3 162.7 3.3  108.3 111.3 3.0
top, spine flip-flops on clk        6,634    312.3 332.7 20.4 188.9 206.1 17.2
top, spine flip-flops on hclk       71       72.9 73.9 1.0    46.0 47.0 1.0
flat, registers and SRAMs of slices 11,824   297.5 314.2 16.7 193.4 211.5 18.1
flat, every sink of clk             18,458   297.5 332.7 35.3 188.9 211.5 22.7
=================================== ======== ================ ================

At SS the top's tree drives the slice pins 162 ps ahead of the spine's
registers on average, 14 ps more than the slice's own mean insertion delay
of 148.5 ps, so the slices' registers are clocked about 18 ps before the
spine's. The Match budget of the plan allows 40 ps for
setup and skew together, which is no limit on skew alone, so no skew
limit is set.

3 Hand-off
==========

``build/handoff`` holds 47 files and ``MANIFEST.txt``, which gives each
file's size, SHA-256 and the step that made it, the commit and the state
of the tree, and the build stamp of each level. The top's netlist holds
the top module followed by the slice module in the same file. The mode
SDC files are written by the timer from the project's SDC with the mode
set, and the slice's budget SDC is the constraint file that its views
were written with.

4 Misses and weaknesses
=======================

The floorplan check fails on the final slice at two items. Its
utilization item holds the layout to the starting 56% within 2 points,
which the routed slice at 58.9% does not meet. Its chain tracer passes
only cells whose names begin with BUF or INV, and repair put a
CKINVDCx20 on chain 0 after 546 flip-flops, so the chain is reported
broken. The scan shift simulation measures chain 0 at 738 flip-flops on
the same netlist. Both stay in as listed misses.

The platform's extraction rules hold one corner, so the SS, TT and FF
SPEF files of a level carry the same parasitics (the slice's differ in
two lines). Both levels' timing views are written in the layout mode,
with scan_en free, and the timer warns that the top's model leaves out
path exceptions with -through or -to. The top's final database keeps the
scan chains' end inverters under the names of their nets, while the
exported DEF, netlist and SPEF rename them, so that database and that
SPEF do not match. The hand-off collects the flat timing reports as the
last ``make flat-timing`` left them, and nothing ties them to the build
stamps. The self-test of the four-state check on the synthesis netlist
does not fit the final netlist, whose snp_ready is driven by a port
buffer, so the final netlist has a self-test of its own.
