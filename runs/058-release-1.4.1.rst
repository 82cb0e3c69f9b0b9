.. ============================================================================
.. 058-release-1.4.1.rst : record runs and release runs of release 1.4.1
.. ============================================================================

===========================================
Run 058: Release 1.4.1's Record and Release
===========================================

1 Record runs
=============

The record runs were made on the layouts of run 057, each in the clone
that had built them, with the release's job counts::

    make signoff-record                 # 1.125 GHz, clone of commit 0ed15fc
    make signoff-record GRADE=1200      # 1.2 GHz, clone of commit d52f8a8

Commit 0ed15fc differs from d52f8a8 only in the slice ECO's SLVT
recovery, which the 1.2 GHz grade leaves off, so both layouts are those
that the later commits build. The runs took 2,648 s and 2,700 s, side by
side, and both levels of both grades passed the whole sign-off::

    SIGNOFF PASS dbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dbu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 1.125 GHz top's run, as its log gives it (seconds from its start)::

    PASS  crossings    7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  slack        42 of 42 items passed, 301 s
    PASS  bench        16 of 16 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  ir           2 of 2 items passed, 823 s
    PASS  coverage     3 of 3 items passed, 852 s
    PASS  clocks       16 of 16 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 1885 s
    PASS  goals        4 of 4 items passed, 0 s

(Lock, placement, size, structure, design, rtl, grid, parasitics,
electrical, corners, macros, routing, exceptions, constrained, sdc and
levels passed as well.) Commit 5d346c9 holds the rows that the runs
wrote into ``runs/signoff.csv`` for ``dbu_slice``, ``dbu_top``,
``dbu_slice-1200`` and ``dbu_top-1200``; the rows of revision B's tops
stay as they were.

2 Figures
=========

From the record runs' reports (``report.json``) and, for logic power,
``make power-breakdown logic-power`` on them. Slack in ps.

============================== ==================== ====================
Figure                         1.125 GHz            1.2 GHz
============================== ==================== ====================
slice setup / hold             +21.9 / +9.3         +32.2 / +1.5
top setup / hold               +34.1 / +9.5         +16.5 / +9.8
top power (workload, TT)       127.833 mW           134.177 mW
slice SRAM power               24.666 mW x 4        25.454 mW x 4
logic power                    29.167 mW            32.361 mW
against release 1.3            -38.7% (47.550)      -36.8% (51.188)
slice drop VDD / VSS           0.268% / 0.245%      0.240% / 0.239%
top drop VDD / VSS             0.737% / 0.784%      0.775% / 0.848%
worst top point                clock_trunk_3_buffer clkbuf_leaf_1_clock_spine,
                                                    clock_trunk_3_buffer
============================== ==================== ====================

The top's drop in the whole run is a little higher than in the run with
``--only ir,power`` of run 057 (0.701% / 0.652% at 1.125 GHz), whose
activity differs; both are below release 1.3's.

3 Checks run on the record layouts
==================================

Before the release runs, the own checks below were run by hand on the
record layouts, each passing: ``flat-timing`` (with the slice budget
check), ``clock-tree``, ``slice-tree-estimate``, ``vt-share-final``,
``utilization``, ``check-floorplan-final``, ``clock-gating``,
``top-equiv``, ``scan-sim``, ``xcheck-final`` and ``logic-power`` in
both grades, and ``slice-mode-views`` with ``handoff`` at 1.125 GHz.
The three checks that commits 175200d, 3fe8212 and ecd56dc add were run
on the same layouts with the Makefile of those commits:

========================= ======================== ========================
Check                     1.125 GHz                1.2 GHz
========================= ======================== ========================
``vt-share-final``,       9.7% against 11.8%,      15.5% against 17.0%,
unit bar                  pass                     pass
``vt-share-bar-selftest`` fails at 15.0%           fails at 20.3%
``ir-bar``                every rail under         every rail under
                          release 1.3's, pass      release 1.3's, pass
``ir-bar-selftest``       fails on each of three   the same
                          bad inputs
``offset-bar``            +8.1 ps within 10, pass  +3.8 ps within 10, pass
``offset-bar-selftest``   fails at -16.7 ps and    the same
                          without the flat rows
========================= ======================== ========================

4 Release runs
==============

Each grade's release run was made in a fresh clone of commit ecd56dc,
with ``build`` a link to an empty folder and no options::

    make signoff                        # 1.125 GHz
    make signoff GRADE=1200             # 1.2 GHz

Both started at 03:12 UTC and ran side by side, with the CI dry run of
section 5 beside them for its first 16 minutes. A first start on commit
5d346c9 was stopped after four minutes, when the three own checks of
section 3 were added, so that the release run holds them. Commit ecd56dc
adds to 5d346c9 only those checks and documents. The runs ended with
exit 0 after 6,939 s (1.125 GHz) and 7,040 s (1.2 GHz)::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record item passed at both levels (17 of 17 for the slice, 19 of 19
for the top), so every recorded figure equals the record runs'. The
1.2 GHz top's run, as its log gives it::

    PASS  slack        42 of 42 items passed, 271 s
    PASS  crossings    7 of 7 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  bench        16 of 16 items passed, 578 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  ir           2 of 2 items passed, 861 s
    PASS  clocks       16 of 16 items passed, 976 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1966 s
    PASS  drc          3 of 3 items passed, 2092 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

Own checks, in each grade (``build/own_checks/results.txt``): 31 of 32
pass, among them ``flat-timing`` with the slice budget check,
``scan-sim`` (all 21 chains shift), ``vt-share-final`` with the unit bar,
``offset-bar`` (+8.1 and +3.8 ps), ``power-checks`` and its 30-mutant
self-test, ``top-equiv``, ``mutant-proofs``, ``logic-power`` (29.167 and
32.361 mW against 40.417 and 43.509) and ``ir-bar`` (each rail as in
section 2), each self-test included; ``mutant-equiv`` is OPEN, the one
row of ``signoff/pending``. The hand-off collected 53 files of both
levels in each grade, from a clean tree of commit ecd56dc, and its
self-test failed on its three bad inputs.

5 CI dry run
============

``.ci/run`` ran in a fresh clone of commit ecd56dc, started with an
empty environment (``env -i`` with only ``PATH``) and so no ``HOME``,
beside the two release runs. It printed ``ci: 18 passed, 0 failed`` and
ended with exit 0 after 977 s (16 min 17 s); its longest steps were
``power-checks`` (465 s) and ``function-top`` (419 s).

6 The 1.2 GHz top's setup
=========================

The top's sign-off and flat timing both give +16.5 ps at 1.2 GHz, on
``dw2_addr[30]`` to ``gen_dw[2].u_port_dw.main_data_q[30]``, where the
top ECO had ended at +26.3 ps. The same path timed on the routed top
(``dbu_top.odb`` with its SPEF and the slice views, func mode, by hand in
the router) launched the port at 869.7 ps with both corners loaded, as
the ECO loads them, and +26.3 ps of slack, and at 875.6 ps with the slow
corner alone, +20.5 ps. Flat timing takes the input's reference from the
slice's own register, 4 ps later again. This is the several-corner trap
of the sign-off's closing notes: the ECO's setup figure overstates port
paths by about 6 ps at this grade. No change was made for release 1.4.1.

7 Not done
==========

- ``mutant-equiv`` is pending, so the release bar of an empty
  ``signoff/pending`` is not met. The checker gives no answer on
  survivor 2, and the hint form that would state the invariant it lacks
  was not found (tools/README.rst, section 5).
- The top ECO's setup figure overstates port paths (section 6).

