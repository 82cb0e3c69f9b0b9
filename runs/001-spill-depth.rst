.. ============================================================================
.. 001-spill-depth.rst : slice size against the spill depth
.. ============================================================================

===========================================
Run 001: Slice Size Against the Spill Depth
===========================================

The slice was synthesized at the slow corner with LVT, RVT and SLVT cells
for every spill depth of interest, by the parameter and without editing the
RTL, from the RTL of commit 66ef1e7 with the Match change of de1056f. The
counts exclude the four SRAMs (5,618 um2).

The results are listed below.

======= ======== ============ ========== =================== ===============
Depth   Cells    Flip-flops   Area um2   With scan flops um2 Estimate slack
======= ======== ============ ========== =================== ===============
8       15,847   1,977        2,131      2,275               +1.2 ps
12      18,234   2,237        2,422      2,585               +3.6 ps
16      20,155   2,497        2,703      2,885               +0.0 ps
20      22,555   2,757        3,003      3,204               +2.3 ps
22      23,650   2,887        3,142      3,352               +0.7 ps
23      23,854   2,952        3,201      3,416               +4.4 ps
24      25,383   3,017        3,318      3,537               +1.8 ps
28      26,885   3,277        3,586      3,825               +5.9 ps
32      28,955   3,537        3,879      4,137               +5.0 ps
======= ======== ============ ========== =================== ===============

Depth 23 comes nearest the planned 24,000 cells and was set in the RTL
(commit 6f366d4). The cell area with scan flip-flops is then about 3,400
um2, against the 4,400 um2 estimated before synthesis, so the slice comes
out narrower than the plan's 105 um. The count moves by a few hundred
cells between RTL edits, so the sweep is repeated at RTL freeze.

The spine synthesized to 20,379 cells with the slice as a black box, 6,701
flip-flops and 81 clock gates (40 queues of 2 entries and the snapshot
registers). That is above the planned 16,000 even with clock-gated queue
entries, so review finding 11's restated estimate of about 19,000 is also
low. Most of the difference is the 256-bit withheld mask, the registered
eligible copy of the bitmap and the wake output path, which the plan did
not count.
