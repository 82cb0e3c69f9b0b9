.. ============================================================================
.. 034-release-bars.rst : release bars on the databases of release 1.0
.. ============================================================================

=====================================================
Runs 034 and 035: Release Bars on Release 1.0
=====================================================

1 Cause
=======

Release 1.0 (runs 032 and 033) ran both levels' whole sign-off with
``--record`` but without ``--release``, so the sign-off's release bars,
under which nothing may be open, were never applied to it. These two runs
apply them to the release's own databases, to learn before the next
release whether anything in the design or its configuration fails them.

2 Commands
==========

The runs were made in a clone of commit 83daeed, whose build inputs are
those of c0034ef, with its build folder linked to the folder of the 1.0
release run, so that they judged exactly the released databases. The
slice's run finished before the top's started::

    signoff run signoff/dbu_slice.toml -j 5 --release --out build/signoff/slice-full
    signoff run signoff/dbu_top.toml -j 8 --release --out build/signoff/top-full

Neither run took ``--record``, so ``runs/signoff.csv`` was only compared.

3 Result
========

Both levels pass with the release bars. The verdicts are listed below::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty list of checks not
run. Against runs 032 and 033, the lock check passed here (2 of 2 items)
because the clone stood where the locked limits could be compared, and
the record check passed (17 and 19 items) where those runs had written
the record. Every figure equals the release's (setup +19.459 and
+37.861 ps, hold +9.868 and +9.851 ps, 145.77 mW at the top). The
mutant runs on this bench gave the same survivors as runs 032 and 033.

4 Consequence
=============

Nothing in release 1.0 fails the bars, so no fix was needed for them.
``make signoff`` now applies them at both levels with ``--record``, and
release 1.0.1 is the first release built that way.
