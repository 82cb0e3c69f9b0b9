.. ============================================================================
.. 061-release-1.4.2.rst : release runs at a1b1cd2, the release 1.4.2
.. ============================================================================

===================================================
Run 061: Release 1.4.2, the Release Runs at a1b1cd2
===================================================

Run 061 changes no layout. It made one release run per grade on commit
a1b1cd2, the first commit whose release runs can show the own check
``gate-enables`` passing (its prerequisites were added in dcf0c32), and
a CI dry run on the same commit. Both release runs ended with exit 0 and
the one pending row, so a1b1cd2 is named release 1.4.2: release 1.4.1's
layouts and figures, with every own check but ``mutant-equiv`` passing
inside the release runs. Every figure below comes from the runs named in
its section, made on 2026-12-24.

1 Release runs
==============

``make signoff`` and ``make signoff GRADE=1200``, each in a fresh clone of
a1b1cd2 with default options and ``build`` linked to an empty folder,
side by side, with the CI dry run of section 3 beside them for its first
16 minutes:

============================ ============================ ============================
Item                         1.125 GHz                    1.2 GHz
============================ ============================ ============================
Sign-off, both levels,       SIGNOFF PASS ``dbu_slice``   SIGNOFF PASS
release bars                 (29 passed), ``dbu_top``     ``dbu_slice-1200`` (29),
                             (30 passed)                  ``dbu_top-1200`` (30)
Record items                 17 of 17 and 19 of 19 equal  17 of 17 and 19 of 19 equal
Logic power                  29.167 mW, limit 40.417 mW   32.361 mW, limit 43.509 mW
Own checks                   33 of 34 pass;               33 of 34 pass;
                             ``mutant-equiv`` OPEN,       ``mutant-equiv`` OPEN,
                             in ``signoff/pending``       in ``signoff/pending``
``gate-enables``             PASS: slice 93 gates, top    PASS: slice 87 gates, top
                             115, none with an enable     121, none with an enable
                             from an input, an SRAM, a    from an input, an SRAM, a
                             block or no register         block or no register
Exit, wall time              0 after 7,278 s              0 after 7,448 s
============================ ============================ ============================

The sign-off's verdicts, as the logs give them::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 1.125 GHz top's run (seconds from its start)::

    PASS  equiv        6 of 6 items passed, 129 s
    PASS  slack        42 of 42 items passed, 155 s
    PASS  crossings    7 of 7 items passed, 295 s
    PASS  power        4 of 4 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  bench        16 of 16 items passed, 775 s
    PASS  coverage     3 of 3 items passed, 799 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  clocks       16 of 16 items passed, 847 s
    PASS  gatesim      24 of 24 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 1899 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The 1.2 GHz top's run passed the same groups, with the same item counts,
in 1,957 s. The own checks of each grade, from
``build/own_checks/results.txt`` (``build/g1200/own_checks`` for 1.2 GHz),
read the same in both grades: ``flat-timing``, ``scan-sim``,
``vt-share-final``, ``utilization``, ``clock-tree``, ``offset-bar``,
``clock-gating``, ``gate-enables``, ``xcheck-final``,
``check-floorplan-final``, ``mutant-proofs``, ``slice-tree-estimate``,
``top-equiv``, ``power-checks``, ``logic-power`` and ``ir-bar``, each
with its self-test, and ``flat-budgets-selftest`` and
``mutant-equiv-selftest`` PASS; ``mutant-equiv`` OPEN. The release runs
ended ``signoff: own checks open: mutant-equiv``, which the Makefile
takes as exit 0 because that row is in ``signoff/pending``.

Every record item equals the record runs' of run 058, so the layouts and
the figures of the README's table are release 1.4.1's. Release 1.4.2
differs from 1.4.1 (ecd56dc) only in what it checks and draws: the own
check ``gate-enables`` with its self-test, the placed pictures drawn by
make, the grade suffix of the pictures, and the equivalence runs that are
not part of the release.

2 Survivor 2
============

The standing notice to try every 'tool:' row again was followed with a
short probe only: the argument forms of the three hint statements whose
arguments run 060 had not read (``guide``, ``assume``, ``prove``) were
read off the equivalence checker's answers on the toy pair of run 060.
``guide`` takes middle netlists, as ``chain`` does, and ``assume`` and
``prove`` take the names of ``let`` lines and constants. None names a
storage cell, so the invariant that survivor 2 needs still cannot be
given, and no longer job was run (the tools' log of mutant runs).
``mutant-equiv`` stays pending; ``mutant-proofs`` proves the survivor.

3 CI dry run
============

``.ci/run`` in a fresh clone of a1b1cd2, started with an empty
environment (``env -i`` with only ``PATH``) and no ``HOME``, beside both
release runs: ``ci: 18 passed, 0 failed``, exit 0 after 952 s
(15 min 52 s).

4 After the release: the register-activity self-test in CI
==========================================================

Commit 4e2f901 has make install the trace reader ``pywellen`` 0.25.7
into a virtual environment of the build folder, for ``make
register-activity`` and its self-test, and adds the self-test to CI.
The self-test passed on its hand-made trace and failed on each of its
three bad inputs; the environment step failed on a version that does
not exist (0.0.999). ``.ci/run`` in a fresh clone of 4e2f901, with an
empty environment and no ``HOME``: ``ci: 19 passed, 0 failed``, exit 0
after 936 s (15 min 36 s), the self-test 5 s of it. The commit changes
no build input of a layout or of the release runs' checks.

5 Not done
==========

- ``mutant-equiv`` stays pending, as above.
- No layout, constraint or RTL changed; the README's weaknesses stand,
  the top ECO's setup timed with both corners loaded among them.
