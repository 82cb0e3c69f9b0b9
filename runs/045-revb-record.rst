.. ============================================================================
.. 045-revb-record.rst : record runs of revision B in both grades
.. ============================================================================

=============================================
Runs 045 and 046: Record Runs of Revision B
=============================================

1 Commands
==========

The sign-off compares a release run's main figures with
``runs/signoff.csv`` and refuses to write that file in a release run, so
each grade's record was written first, by one command in a fresh clone of
commit 066c19b with an empty build folder::

    make signoff-record eco-own-checks eco-handoff              # run 045
    make signoff-record eco-own-checks eco-handoff GRADE=1200   # run 046

Each built the grade's slice and top from the frozen scripts, ran the
slice's whole sign-off writing its record, applied the ECO, ran the ECO'd
top's whole sign-off writing its record, then the own checks and the
hand-off of the ECO'd top. The two ran side by side with a CI dry run and
took 65 and 66 minutes, at most 8.1 and 8.4 GB, and ended with exit 0.

2 Results
=========

Both levels of both grades pass every check that applies::

    SIGNOFF PASS dbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top-revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top-revb-1200: 30 passed; not applicable: antenna, rebuilt, faults, record

The slices' figures came out equal to their rows of the record, so only the
rows of ``dbu_top-revb`` and ``dbu_top-revb-1200`` were added. The main
figures of the ECO'd tops are listed below, beside those of the releases
that they start from.

========================== ============== ============== ============== ==============
Figure                     revb, 1.125    1.0.1          revb, 1.2      1.1
========================== ============== ============== ============== ==============
Setup WNS, SS (ps)         +36.8          +37.9          +17.8          +17.6
Hold WNS, FF (ps)          +9.85          +9.9           +9.5           +9.5
Cells at synthesis         20,394         20,875         20,852         20,483
Cell area (um2)            5,167          --             5,196          5,167
Power, workload, TT (mW)   145.80         145.77         152.97         152.93
IR drop, VDD / VSS         1.12% / 1.33%  1.12% / 1.33%  1.31% / 1.46%  1.31% / 1.46%
Cells added (frozen)       197            --             219            --
Nets routed again          439            --             423            --
Mutants caught             28/30, 20/20   28/30, 20/20   28/30, 20/20   28/30, 20/20
Coverage, lines, branches  100%, 99.2%    --             100%, 99.2%    --
========================== ============== ============== ============== ==============

The cells at synthesis are those of the patched RTL's synthesis, which is
not the layout's netlist: the layout keeps revision A's synthesis and adds
the delta's cells. At 1.125 GHz the top's setup is 1.1 ps below release
1.0.1's, on a port path that the ECO does not touch. The ports' budgets
count from the mean clock arrival of the registers, which the new
flip-flops moved, and this is the likely cause, though it was not shown.

The start DEF files equal the releases' byte for byte (1.125 GHz slice
581e4511..., top 307ce2d8...; 1.2 GHz slice 8f17ecb4..., top 978369d8...),
and the ECO'd DEF files (a5f4936e..., 046e66df...) equal those that the
ECO stage gave in the working tree.

3 Own checks
============

The own checks ran on the ECO'd tops. All 22 of the 1.125 GHz grade pass.
At 1.2 GHz 23 of 24 pass and ``slice-tree-estimate`` fails, as it does on
release 1.1 (the verification plan, section 7.1), and counts as open by its
row in ``signoff/pending``::

    slice_tree 145.0 ps in constraints/dbu_top.sdc, margin 5.0 ps
    slice          slew  pin_late  ref_late      tree   ff_tree difference  verdict
    u_slice0       18.6     180.6     310.5     129.9     128.9     -15.1  FAIL
    u_slice1       19.1     183.7     313.8     130.1     129.0     -14.9  FAIL
    u_slice2       18.5     180.2     310.1     129.9     128.9     -15.1  FAIL
    u_slice3       18.9     183.2     313.2     130.0     129.0     -15.0  FAIL

Flat timing of the ECO'd tops, in ps, is listed below.

============== ============ ========== ============ ==========
Grade          func setup   func hold  shift setup  shift hold
============== ============ ========== ============ ==========
1.125 GHz      +29.5        +10.2      +104.6       +10.2
1.2 GHz        +18.1        +8.0       +80.9        +8.0
============== ============ ========== ============ ==========

The slice budget check passes for all 16 groups of the four slices in all
four runs of each grade, and the equivalence checker proves each ECO'd
netlist equal to the patched RTL's synthesis, and fails on a copy with one
gate changed.
