.. ============================================================================
.. 002-first-placement.rst : first placement of the slice and the top
.. ============================================================================

==============================================
Run 002: First Placement of the Slice and Top
==============================================

Both levels were placed on their designed floorplans from the first
netlists (slice 453bba37a7b6, top 9f100cfd7459, RTL of commits 66ef1e7 and
ff5c23e, SPILL_DEPTH 16), with the top using the placed slice's abstract.

The figures are listed below.

=============================== ================ ======================
Figure                          Slice            Top
=============================== ================ ======================
Outline                         core 86.8 x      die 236.9 x 355.3 um
                                172.3 um
Placed cells                    21,363           26,295
Utilization with macros         57.8%            80%
SLVT share                      15.7%            12.9%
WNS / TNS, func mode            +26.0 / 0 ps     -121.4 / -1,469 ps
Scan chains                     4 x 625          4 x 1,715 and 65
=============================== ================ ======================

The slice meets its period at placement. Its worst paths are the
``wake_vec`` outputs. An earlier placement had the write-back encoder into
the SRAM data pins at -1.5 ps, which moving each bank's pins to the middle
of that bank cleared.

At the top, all 48 failing endpoints were in the ready map or the wake
outputs. The handoff selection sits at mid-spine, about 180 um from the
north pins, and its 256-bit round-robin search plus that wire took about
600 ps against the 507 ps left by the 355 ps output budget. The paths
quoted were of this form::

    u_ready_map (bitmap, pointer) -> round-robin search -> wake_ctx[*]   -121.4 ps
    u_ready_map group flags                                              -53 ps

Moving the ready map north would lengthen the wake vectors of the south
slices by about 180 um, which their 150 ps share cannot carry. The fix
taken was an output register for the wake handoff at the north edge
(commit 9f8ada7), which spends the plan's two spare edges outside the
bank loop and sets the wake latency at the ports to 9, the limit. Run 004
gives the result.

With the flow's own constraints (``scan_en`` left free so that shift
paths get hold repair) the top read -301.8 ps, from ``scan_en`` into the
slices at the func period. Sign-off holds ``scan_en`` by case analysis in
both modes, so these paths are not timed there.

Not done in this run: clock tree, routing, hold, power grid analysis.
