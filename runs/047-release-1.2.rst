.. ============================================================================
.. 047-release-1.2.rst : release runs of 1.2, revision B in both grades
.. ============================================================================

=============================================
Runs 047 and 048: Release Runs of Release 1.2
=============================================

1 Commands
==========

Release 1.2 is revision B of both grades. Each grade's release run was made
in a fresh clone of commit f62385a with an empty build folder, by one
command::

    make signoff              # run 047, 1.125 GHz
    make signoff GRADE=1200   # run 048, 1.2 GHz

With the default counts (layout and synthesis 8 threads, sign-off 5 jobs
for the slice and 8 for the top), each built the grade's release slice and
top from the frozen scripts, ran the slice's whole sign-off with
``--release``, applied the ECO, ran the own checks on the ECO'd top, ran
its whole sign-off with ``--release`` and collected its hand-off files.
The two ran side by side and took 53 min 25 s and 54 min 57 s of wall time (8.1 and
8.2 GB at most). Both ended with exit 0, and both manifests name commit
f62385a with a clean tree.

2 Sign-off
==========

Every level passes every check that applies, under the release bars::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-revb-1200: 31 passed; not applicable: antenna, rebuilt, faults

The figures, slack in ps, are listed below. They equal those of the record
runs 045 and 046, and every record item passes (17 of 17 for each slice,
19 of 19 for each top).

============================== ================ ================
Figure                         047 (1.125 GHz)  048 (1.2 GHz)
============================== ================ ================
Slice setup / hold             +19.5 / +9.9     +15.2 / +9.1
Top setup / hold               +36.8 / +9.85    +17.8 / +9.5
Flat func setup / hold         +29.5 / +10.2    +18.1 / +8.0
Flat shift setup / hold        +104.6 / +10.2   +80.9 / +8.0
Cells added (frozen)           197              219
Cells moved, removed, resized  0, 0, 0          0, 0, 0
Nets routed again              439              423
Top IR drop, VDD / VSS         1.12% / 1.33%    1.31% / 1.46%
Slice IR drop, VDD / VSS       0.51% / 0.65%    0.62% / 0.61%
Workload power at TT           145.80 mW        152.97 mW
SLVT share, slice / unit       9.6% / 10.9%     15.2% / 15.3%
Mutants, top                   28/30, 20/20     28/30, 20/20
Coverage, lines / branches     100% / 99.2%     100% / 99.2%
Own checks                     22 of 22 pass    23 of 24, 1 open
============================== ================ ================

The start DEF files equal the releases' byte for byte (slice 581e4511...
and top 307ce2d8... at 1.125 GHz, slice 8f17ecb4... and top 978369d8... at
1.2 GHz), and the ECO'd tops equal those of the record runs (a5f4936e...,
046e66df...). The top's mutant survivors are 2 and 20 in both grades, in
modules that revision B does not change, proved by ``make mutant-proofs``.

3 Open
======

At 1.2 GHz ``slice-tree-estimate`` fails, as on release 1.1, and counts as
open by its row in ``signoff/pending``: the top's layout-mode SDC types the
slice's clock tree as 145.0 ps and the routed slices measure 129.9 to
130.1 ps. The grade's revision B is therefore not signed off as a whole
until its top is laid out again with a measured figure.
