.. ============================================================================
.. 057-release-1.4.1-layouts.rst : layouts of release 1.4.1 in both grades
.. ============================================================================

===========================================
Run 057: Layouts of Release 1.4.1
===========================================

1 Purpose
=========

Release 1.4 (commit 832e7d0, run 055) misses two of its own bars: the
static IR drop of the 1.125 GHz slice's VDD and of the 1.2 GHz top's VDD
is above release 1.3's, and the slices are clocked 16.7 ps (1.125 GHz)
and 14.5 ps (1.2 GHz) ahead of the spine. Run 056 found the causes, and
its trial B met both bars in both grades but failed the 1.2 GHz slice
budget check of ``flat-timing`` by 2.8 ps on ``scan_in``. This run takes
trial B into the tree, finds the cause of that miss, and lays out both
grades again. Each layout below was built in a fresh clone of its commit
with the release's thread counts (8 for layout), to GDS at both levels,
and judged by ``flat-timing`` (with the slice budget check),
``clock-tree``, ``slice-tree-estimate``, ``vt-share-final``,
``utilization``, ``check-floorplan-final``, ``clock-gating`` and sign-off
runs with ``--only`` (slack, power, ir).

2 Trial B in the tree
=====================

Commits bef2c14 to c344386 hold trial B's changes of run 056, each in a
commit of its own: the slice's M5 pairs 0.15 um inside the core and at
each row end that faces an SRAM, the typed slice trees 197.7 and
194.7 ps, the spine's M5 pairs at each row end that faces a slice, the
top clock script's late aim kept after the spine root is delayed with a
3 ps tolerance, and the top ECO's rounds while setup misses its margin.

3 The 1.2 GHz scan_in miss
==========================

A flat session on trial B's 1.2 GHz top (timing script with a report
through ``u_slice3/scan_in[2]`` added, run by hand at the grade's period)
and a session on the slice alone gave the path from the slice pin to the
first flip-flop of its chain, ``u_spill.g_entry[4].key_set[7]``:

=============================== ============ ============ ============
Step                            Slice before Slice after  Flat, after
                                its ECO      its ECO      the ECO
=============================== ============ ============ ============
pin slew                        15.7 ps      14.9 ps      25.2 ps
input buffer ``input220``       BUFx3 SLVT   BUFx2 RVT    BUFx2 RVT
buffer delay                    27.7 ps      52.9 ps      63.4 ps
layout-mode setup slack         +35.0 ps     +2.6 ps      --
=============================== ============ ============ ============

The slice ECO's hold repair had cured a 0.4 ps hold miss at that
flip-flop, against ``scan_in``'s earliest change of 20 ps, by slowing the
input buffer, which cost the path 25 ps of setup. Flat timing then reads
the inside part a further 35 ps later than the slice alone: about 25 ps
from the early and late spread over the top's clock tree (the reference
register's late arrival, 397.4 ps, against the capture's early clock),
which the grade's layout mode keeps as its input allowance, and about
10 ps from the slower edge that the top's wire brings to the pin. In flat
timing ``scan_in`` changes 48.8 ps or more after the reference at FF, so
the hold that the repair bought is not needed there.

Commit d52f8a8 lets the slice ECO's hold repair at 1.2 GHz keep every
path's setup 15 ps in hand (``repair_timing -hold -setup_margin``), and
commit 5cfd33f holds input paths 15 ps over their layout-mode budget in
the ECO's swap pass. On trial B's slice the path then keeps the BUFx3 at
SLVT (+35.0 ps), and the slice's own hold ends at +2.6 ps at SS, on the
same flip-flop from ``scan_in``. The swap pass found no input path under
the margin on either slice.

4 The 1.125 GHz SLVT share
==========================

With trial B's changes, the 1.125 GHz unit came to 11.9% SLVT (slice
11.2%), over the grade's bar of 11.8%; release 1.4 had 10.9% (slice
9.8%). On that slice 1,733 SLVT cells, clock cells excluded, lay only on
paths with more than 60 ps of setup slack, which the release's rule says
need no SLVT. Commit 0ed15fc lets the 1.125 GHz slice ECO swap such cells
back to their LVT twins, whose layout differs only in the implant, before
its swap pass. In the layout below it swapped 1,913 cells, and the swap
pass then took 1,077 cells to SLVT on the paths that fell under their
margins (210 ends in the first of four passes). The 1.2 GHz grade, at
15.5% against 17.0%, is left as it is.

5 Results
=========

Slack is flat timing in ps at SS (setup) and FF (hold); the offset is
the slices' mean register arrival at SS less the spine's, positive when
the slices are later; drop is sign-off's static IR drop at the worst
point. Bars: flat func setup +26.5 / +15.1, hold +8.2 / +6.0 in both
modes; drop no higher than release 1.3's (slice VDD 0.511% / 0.618%,
VSS 0.652% / 0.614%; top VDD 1.155% / 1.205%, VSS 1.236% / 1.179%);
offset within 10 ps; SLVT 11.8% / 17.0%.

=========================== ================ ================ ================
Figure                      1.125 GHz,       1.125 GHz,       1.2 GHz,
                            commit 5cfd33f   commit 0ed15fc   commit d52f8a8
=========================== ================ ================ ================
flat func setup / hold      +27.9 / +9.7     +27.7 / +9.6     +16.5 / +8.5
flat shift setup / hold     +57.8 / +9.7     +59.1 / +9.6     +59.2 / +8.5
slice budget check          pass             pass             pass
offset                      +5.6             +8.1             +3.8
slice tree, typed /         197.7 / 196.6    197.7, within    194.7, within
measured                                     5 ps             5 ps
slice drop VDD / VSS        0.266% / 0.244%  record run       0.240% / 0.239%
top drop VDD / VSS          0.701% / 0.652%  record run       0.639% / 0.717%
SLVT, unit (slice)          11.9% (11.2%)    9.7% (8.2%)      15.5% (14.7%)
top ECO setup after         +30.7            +32.2            +26.3
=========================== ================ ================ ================

The 1.2 GHz flat func setup is set by a top port path, ``dw2_addr[30]``
to ``gen_dw[2].u_port_dw.main_data_q[30]`` (+16.5 ps), which the top's
fixed port budget times; the next are the same path of ports 3 and 1
(+17.6, +18.0). The slice's own sign-off at 1.2 GHz gave setup +32.2 ps
and hold +1.5 ps.

The layouts of commit 0ed15fc (1.125 GHz) and d52f8a8 (1.2 GHz) met
every bar measured here, and their record runs are run 058. Commit
0ed15fc changes the slice ECO only where ``FLOW_VT_RECOVER_SLACK`` is
set, which the 1.2 GHz grade leaves empty, so its 1.2 GHz layout is that
of commit d52f8a8.

A first 1.2 GHz layout of commit 5cfd33f alone was stopped after its
slice: the swap pass found no input path under the margin, since the
buffer was slowed only later, by the hold repair.
