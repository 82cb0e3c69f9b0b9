.. ============================================================================
.. 020-top-clock-tree.rst : top clock trunk, spine tree and slice balance
.. ============================================================================

=================================================
Run 020: Top Clock Trunk, Spine Tree and Slices
=================================================

1 Design
========

The core clock enters at the middle of the north edge and runs down the
spine's centre line in three buffers to a hub at the middle of the die,
half way between the north and the south slice clock pins. The hub drives
one buffer at each slice clock pin and the root of the spine tree. The
tree builder is given the spine root, the fabric clock and the 81 gated
clocks of the queues, and the trunk, the slice drivers and their nets are
kept out of its reach and out of repair. All of it is built by
``flow/scripts/top_clock.tcl`` before the tree, and balanced against the
slices by ``flow/scripts/top_cts_repair.tcl`` once the tree stands.

Each slice pin is aimed at the mean arrival of the spine's registers less
the slice's own tree, read from ``max_clock_tree_path`` of the slice's
slow view at a 20 ps slew (152.3 ps in the view with extracted wires). A
pin that comes late is fed from the hub, the spine root is delayed while
a pin is still late, and a pin that comes early gets delay buffers, all
within 10 ps.

2 Builds
========

Five builds of the tree were compared at the clock tree stage, on
placement wires at SS in func mode. Builds 1 and 2 used the placed slice
abstract, whose clock pin carries the whole slice's register load (1.2
pF) and no tree. Builds 3 to 5 used the routed slice views. The spread is
that of the mid-point of early and late arrival over the 6,865 spine
registers.

===== ============================================ ============ ============
Build Tree                                         Spine (ps)   Slice regs
===== ============================================ ============ ============
1     gated clocks built with their root           272 to 423   --
2     gated clocks first, root then balanced       386 to 393   --
3     as 2, one root for each half of the spine    289 to 370   --
4     as 3, one root for the whole spine           319 to 334   330 ps
5     as 4, SLVT trunk, slice drivers on the hub,  mean 333     within 8 ps
      spine root delayed by one buffer
===== ============================================ ============ ============

Built together with their root, the gated branches came about 150 ps
after the registers on the root's own leaves, because the builder does not
count a gate and the tree behind it when it balances the root. Building
the 81 gated trees first and the root afterwards balanced them within 7
ps. Two roots, one for each half of the spine, were each balanced alone,
and the north half, with 1,888 sinks, came 80 ps before the south half
with 4,977. One root for the whole spine brought the spread down to 15 ps.

With the views of extracted wires the slice's tree grew from 133 to 152
ps, and the slice pins, fed through the north and south branches, came
22 ps later than their aim. Feeding the slice drivers from the hub gained
10 to 17 ps. A faster trunk moved the spine as much as the slices, so the
spine root now takes one delay buffer when a pin is still late. In the
final build the pins are within 8 ps of their aim (172.9 to 173.6 ps against
181.0 ps), and the branches, left without loads, are taken out.

3 Results
=========

The final build gives the following figures at the clock tree stage.

================================ ============================
Figure                           Value
================================ ============================
Trunk                            3 x BUFx16f (SLVT), 60 um steps
Delay at the spine root          1 x BUFx2
Slice pin aim, SS                181.0 ps (spine mean less tree)
Slice clock pins, SS             172.9 to 173.6 ps
Slice tree, slow view            152.3 ps
Gated clock trees                81, built before the spine tree
Largest register slew, SS        33 ps at the tree builder
================================ ============================

On the extracted wires of run E of record 021 the spine registers read
307.7 to 327.3 ps at SS (mean 316.0 ps) and the slice pins 166.4 to 170.4
ps, so the slices' registers came 2 to 6 ps after the spine's mean. At FF
the spine registers read 187.5 to 208.4 ps. Builds 1 to 5 were made on
the old top netlist named in record 021; the final layout (run F there)
repeats build 5 on the present netlist, with the pins at 172.8 to 173.6
ps against an aim of 176.5 ps.

4 Not checked here
==================

The skew limit of sign-off (registers on port paths within 5% of the
period of their mean) and the clock slew at TT are judged in the sign-off
run of record 024, not here. The balance is aimed at SS only; at FF the
slice registers came within 8 ps of the spine's in build 4 and were not
measured again.
