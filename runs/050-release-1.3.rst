.. ============================================================================
.. 050-release-1.3.rst : release runs of 1.3 in both grades
.. ============================================================================

=============================================
Runs 050 and 051: Release Runs of Release 1.3
=============================================

1 Commands
==========

Release 1.3 is revision B in the RTL, with the top of both grades laid
out again on the unchanged slices. Each grade's release run was made in a
fresh clone of commit 9758d60 with an empty build folder, by one command::

    make signoff              # run 050, 1.125 GHz
    make signoff GRADE=1200   # run 051, 1.2 GHz

With the default counts, each built the grade's slice and top, ran the
slice's whole sign-off with ``--release``, the own checks, the top's whole
sign-off with ``--release`` and the hand-off. The two ran side by side,
with a CI dry run beside them for its first 7 minutes, and took 45 min
40 s and 46 min 19 s of wall time. Both ended with exit 0, and both
manifests name commit 9758d60 with a clean tree.

``rtl/`` at that commit equals release 1.2's patched copy of the RTL
(``diff -r`` against the copy that ``make eco-sources`` wrote in release
1.2's release run is empty). ``tb/`` equalled the patched testbench at
commit 4feefbd and has since gained only the core reset release case
(the verification plan, section 5).

2 Sign-off
==========

Every level passes every check that applies, under the release bars::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every record item passes (17 of 17 for each slice, 19 of 19 for each top,
against the rows that run 049 wrote), and ``levels`` finds each slice's
report of the same run. The figures, slack in ps, are listed below beside
release 1.2's (runs 047 and 048).

============================== ================ ================ ================ ================
Figure                         050 (1.125 GHz)  047 (1.125 GHz)  051 (1.2 GHz)    048 (1.2 GHz)
============================== ================ ================ ================ ================
Slice setup / hold             +19.5 / +9.9     +19.5 / +9.9     +15.2 / +9.1     +15.2 / +9.1
Top setup / hold               +19.3 / +10.5    +36.8 / +9.85    +30.3 / +9.5     +17.8 / +9.5
Flat func setup / hold         +29.5 / +10.2    +29.5 / +10.2    +18.1 / +9.4     +18.1 / +8.0
Flat shift setup / hold        +99.6 / +10.2    +104.6 / +10.2   +44.9 / +9.4     +80.9 / +8.0
Top IR drop, VDD / VSS         1.16% / 1.24%    1.12% / 1.33%    1.20% / 1.18%    1.31% / 1.46%
Slice IR drop, VDD / VSS       0.51% / 0.65%    0.51% / 0.65%    0.62% / 0.61%    0.62% / 0.61%
Workload power at TT (mW)      146.22           145.80           153.00           152.97
SLVT share, slice / unit       9.6% / 10.8%     9.6% / 10.9%     15.2% / 16.0%    15.2% / 15.3%
Top cell area (um2)            5,207            5,167            5,290            5,196
Mutants, top                   28/30, 20/20     28/30, 20/20     28/30, 20/20     28/30, 20/20
Coverage, lines / branches     100% / 99.2%     100% / 99.2%     100% / 99.2%     100% / 99.2%
Gate-level runs, each level    24 of 24         24 of 24         24 of 24         24 of 24
Own checks                     23 of 23         22 of 22         23 of 23         23 of 24
============================== ================ ================ ================ ================

Against the release's bars, flat func setup is +29.5 ps (at least +26.5)
and +18.1 ps (at least +15.1), and flat hold at FF in both modes +10.2 ps
(at least +8.2) and +9.4 ps (at least +6.0). Top VDD drop at 1.125 GHz
rose 0.035 points (at most 0.05), the 1.2 GHz grade's SLVT share rose 0.7
points (at most 1), and power rose 0.29% and 0.02% (at most 1%). Every
other of these figures fell. No figure lies outside its bar.

The flat shift setup at 1.2 GHz fell by 36 ps, on the path from ``rst_n``
through the ready gate to ``dw2_ready``, which the SDC bounds to one
functional period less the port's budget in every mode; the release sets
no bar on it (run 049, section 3). The top's own setup at 1.125 GHz is a
port path with a fixed budget (``arm_valid`` into ``u_port_arm``).

3 Repeatability
===============

The slices' DEF files equal releases 1.0.1 and 1.1 byte for byte
(581e4511..., 8f17ecb4...). The tops' DEF files equal those of run 049
(3f76421c... at 1.125 GHz, b4668636... at 1.2 GHz).

4 Own checks and hand-off
=========================

All 23 own checks passed in each grade, among them the typed slice tree
(143.7 to 143.8 ps measured against 143.7 ps, and 133.0 to 133.4 ps
against 130.0 ps), the routed top's proof against revision B's synthesis,
the scan shift of all 21 chains (spine core chains 4 x 1,663) and the
slice budget check. ``signoff/pending`` is empty.

The hand-off holds 53 files of both levels, among them the slice's six
mode views (``func`` and ``shift`` at SS, TT and FF) beside their SDC, and
the manifest lists each with its size and SHA-256::

    handoff: PASS, 53 files of both levels in /work/rel13-1125/build/handoff, commit 9758d60 (clean)
    dbu_slice/dbu_slice_func_SS.lib    1087165  89802a9f...  slice-mode-views,func SS session

5 Not run
=========

The design rule deck checked its sampled windows only. The second mutant
draw (``--seed 2``) was not part of the release runs; it was run on the
same RTL and bench while the bench case was written (the verification
plan, section 8).
