.. ============================================================================
.. 004-wake-register.rst : top placement with the wake output register
.. ============================================================================

=============================================
Run 004: Top Placement With the Wake Register
=============================================

The top was placed again from the RTL of commit 9f8ada7, in which the wake
handoff comes from a register at the north edge and the ready map keeps a
registered eligible copy of the bitmap with OR-tree pointer masks. The
slice was the placed abstract of run 002.

The change is listed below (func mode, SS).

=============================== ============ ============
Path group                      Run 002      Run 004
=============================== ============ ============
Wake outputs                    -121.4 ps    +131 ps
Search to output register       --           +28 ps
Ready-map pointers              -53 ps       -8.2 ps
WNS / TNS                       -121.4 /     -8.2 /
                                -1,469 ps    -16.8 ps
=============================== ============ ============

Five endpoints still fail: three ready-map pointer flip-flops (-8.2, -1.7
and -0.5 ps), ``dw3_ready`` through the ``rst_n`` gate (-4.8 ps) and one
counter bit (-1.7 ps). The placed WNS is within 5% of the period (-44 ps).
The pointer path runs through the update enable, which compares the
selection with the context of an arm accepted in the same cycle. Results
moved by about 25 ps between placements of the same netlist.

The wake latency measured by the testbench is 9 on every port and bank,
and the workload run gives 4,883 lookups per 1,000 cycles.
