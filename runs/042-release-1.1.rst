.. ============================================================================
.. 042-release-1.1.rst : release run of 1.1, make signoff GRADE=1200 on fd9b18f
.. ============================================================================

=============================================
Runs 042 and 043: Release Run of Release 1.1
=============================================

1 Commands
==========

Release 1.1 adds the 1.2 GHz speed grade of the same RTL in the same
outline. The release run was made in a fresh clone of commit fd9b18f with
an empty build folder, by one command::

    git clone REPOSITORY rel11 && cd rel11
    mkdir -p /var/cache/multihull-dbu/build-rel11
    ln -s /var/cache/multihull-dbu/build-rel11 build
    make signoff GRADE=1200

The defaults gave 8 threads to the layout flow, synthesis and simulation,
5 jobs to the slice's sign-off and 8 to the top's. The command built the
grade's slice to GDS with its ECO round and views, ran the slice's whole
sign-off with ``--release`` (run 042), built the top to GDS with the four
slices merged, ran the own checks, ran the top's whole sign-off with
``--release`` (run 043) and collected the hand-off files in
``build/g1200/handoff``. It took 46 min 13 s of wall time (8.1 GB at most) and ended with exit 0. The clone stayed unmodified, so the hand-off manifest names commit fd9b18f as clean and the grade as 1200.

A first attempt on commit dd64733 passed the slice's sign-off and failed
the own checks at ``flat-budgets-selftest``: its bad input, every budget
40 ps below its measured figure, did not fail on the grade's layout,
because the grade's top keeps each slice pin 50 ps inside its budget. It
was stopped during the top's sign-off. Commit fd9b18f gives the self-test
a bad input that fails on any layout, every figure and floor set to 0.

2 Sign-off
==========

Both levels pass every check that applies, under the release bars::

    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of each level are listed below. They equal those of the
record runs 040 and 041 on the same layouts.

======================== ==================== ====================
Figure                   dbu_slice-1200 (042) dbu_top-1200 (043)
======================== ==================== ====================
Period                   833.3 ps             833.3 ps
Setup WNS, SS            +15.2 ps             +17.6 ps
Hold WNS, FF             +9.1 ps              +9.5 ps
Cells at synthesis       24,364               20,483 (spine)
Die area                 16,718 um2           84,175 um2
Power, workload, TT      34.94 mW             152.93 mW
Static IR drop, VDD/VSS  0.62% / 0.61%        1.31% / 1.46%
Mutants caught           30 of 30, 20 of 20   28 of 30, 20 of 20
Gate-level runs          24 of 24             24 of 24
Record                   17 of 17             19 of 19
======================== ==================== ====================

3 Own checks
============

The own checks passed, 19 targets, on the release run's layouts, which
equal layout 7 of run 039 (section 4)::

    own-checks: PASS, 19 targets

============================ =========================================
Check                        Result
============================ =========================================
Flat timing, func            setup +18.1 ps at SS, hold +8.2 ps at FF
Flat timing, shift           setup +83.3 ps at SS, hold +8.2 ps at FF
Slice budgets in flat timing 16 groups of 4 slices pass in 4 runs
SLVT share                   slice 15.2% (4,615 cells), unit 15.3%
                             (24,066 cells), limit 35%
Utilization, routed          slice 59.7% of the core, spine 34.6%
Clock offset, SS             slices' mean 295.8 ps, spine's 332.3 ps,
                             flat skew 59.4 ps
Scan shift                   21 chains pass
Four-state check             427 cycles without X
Mutant proofs                equivalence checker and SymbiYosys pass,
                             each self-test fails on its bad input
============================ =========================================

4 Repeatability
===============

The grade's slice and top DEF files of this run equal those of the
working tree's layout 7 (slice 8f17ecb4..., top 978369d8...). Without
``GRADE``, a clean clone of fd9b18f built the slice and the top to DEF
files equal to release 1.0.1's (slice 581e4511..., top 307ce2d8...) in
3 min 23 s; clean clones of 5777734 and dd64733 had given the same.

5 Not run
=========

The design rule deck ran on 36 of the slice's 180 windows and 173 of the
top's 864. Leakage of release 1.0.1 was taken from ``--only power`` runs
of its databases (run 040, section 2). The CI dry run is described in the
README.
