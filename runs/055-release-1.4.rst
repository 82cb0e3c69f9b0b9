.. ============================================================================
.. 055-release-1.4.rst : release runs of release 1.4 in both grades
.. ============================================================================

===================================
Run 055: Release 1.4's Release Runs
===================================

1 Commands
==========

Each grade's release run was made in a fresh clone of commit 832e7d0,
with ``build`` a link to an empty folder and no options::

    make signoff                        # 1.125 GHz
    make signoff GRADE=1200             # 1.2 GHz

Both started at 21:56 UTC on 2026-12-23 and ran side by side, beside the
layout trials of run 056 and the equivalence runs of section 5, so the
machine's 15 cores were oversubscribed for most of the time. They ended
with exit 0 after 7,903 s and 7,938 s. Commit 832e7d0 adds to commit
03a27a4, on which the release runs of run 054 had stopped, only the two
mended scripts of the own checks (scan model of the SLVT clock gate,
self-test of the routed top's proof) and records. Its layout inputs are
those of the record runs of commit ec86ce0 (run 054).

2 Verdicts
==========

Both levels of both grades passed the whole sign-off under the release
bars, the record item included::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 1.125 GHz top's run, as its log gives it (seconds from its start)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  grid         7 of 7 items passed, 265 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        42 of 42 items passed, 324 s
    PASS  corners      11 of 11 items passed, 328 s
    PASS  crossings    7 of 7 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  power        4 of 4 items passed, 916 s
    PASS  bench        16 of 16 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1026 s
    PASS  clocks       16 of 16 items passed, 1145 s
    PASS  gatesim      24 of 24 items passed, 1300 s
    PASS  mutants      2 of 2 items passed, 2583 s
    PASS  drc          3 of 3 items passed, 2664 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

(Placement, size, structure, design, parasitics, macros, coverage,
routing, rtl, exceptions, constrained and sdc passed as well; the 1.2 GHz
top passed the same 30 checks.) The record item compared each run's
figures with the rows of ``runs/signoff.csv`` written by the record runs
of commit ec86ce0, and all 19 of each top and 17 of each slice agreed.

The own checks gave the results below in both grades. Every one ran;
``mutant-equiv`` is the one row of ``signoff/pending``, so the target
printed ``signoff: own checks open: mutant-equiv`` and ended with exit 0.

===================================== =============== ===============
Own check                             1.125 GHz       1.2 GHz
===================================== =============== ===============
flat-timing and self-test             PASS            PASS
scan-sim and self-test                PASS            PASS
vt-share-final and self-test          PASS            PASS
utilization and self-test             PASS            PASS
clock-tree and self-test              PASS            PASS
clock-gating and self-test            PASS            PASS
xcheck-final and self-test            PASS            PASS
check-floorplan-final and self-test   PASS            PASS
flat-budgets-selftest                 PASS            PASS
mutant-equiv                          OPEN (pending)  OPEN (pending)
mutant-equiv-selftest                 PASS            PASS
mutant-proofs and self-test           PASS            PASS
slice-tree-estimate and self-test     PASS            PASS
top-equiv and self-test               PASS            PASS
power-checks and self-test            PASS            PASS
logic-power                           PASS            PASS
handoff and self-test                 PASS            PASS
===================================== =============== ===============

3 Figures
=========

Every figure of the sign-off equals the record runs' (run 054, section
3). Those the release bars name are listed below; slack is in ps.

=================================== =================== ===================
Figure                              1.125 GHz           1.2 GHz
=================================== =================== ===================
Logic power (limit)                 29.313 mW (40.417)  32.137 mW (43.509)
Logic power against release 1.3     -38.4%              -37.2%
Top workload power                  127.979 mW          133.950 mW
Slice setup / hold                  +36.9 / +11.4       +24.9 / +1.1
Top setup / hold                    +39.7 / +9.8        +48.6 / +10.1
Flat func setup / hold              +33.4 / +9.9        +20.4 / +7.5
Flat shift setup / hold             +88.9 / +9.9        +91.4 / +7.5
Slice IR drop, VDD / VSS            0.545% / 0.433%     0.321% / 0.307%
Top IR drop, VDD / VSS              0.879% / 0.884%     1.221% / 1.179%
Slice SLVT share                    9.8%                12.4%
Mean register arrival at SS,        348.1 / 364.8       341.0 / 355.5
slices / spine
Chains                              all 21 shift        all 21 shift
=================================== =================== ===================

The slice's IR drop on VDD at 1.125 GHz and the top's at 1.2 GHz stay
above release 1.3's (0.511% and 1.205%), and the slices are clocked
16.7 ps and 14.5 ps ahead of the spine. Run 056 found the causes of
both and tried layouts that remove them; none of those layouts met every
other bar, so the release keeps these layouts (run 056, section 6).

The hand-off's manifest was written again by each run
(``build/handoff/MANIFEST.txt``, collected at 00:11 UTC for 1.125 GHz,
every file from commit 832e7d0 with a clean tree).

4 The path that sets 1.2 GHz shift setup
========================================

The worst shift-mode setup path of the 1.2 GHz top (flat timing, SS) is
``rst_n`` through the ready gate to the output ``dw2_ready``, which the
SDC bounds to one functional period (833.3 ps) with the port's output
budget of 485.0 ps: +91.4 ps, against +44.9 ps in release 1.3. Its
placement, read from the release run's final DEF:

==================== ============================ =====================
Point                Cell                         Place (um)
==================== ============================ =====================
``rst_n``            input pin, north edge        (120.1, 355.3)
input278             BUFx6f                       (120.2, 353.7)
rebuffer3407         BUFx6f                       (120.6, 313.5)
max_length4077       BUFx12f                      (121.6, 281.6)
rebuffer1670         BUFx12f                      (121.3, 233.6)
load_slew11402       BUFx12f                      (122.0, 183.3)
load_slew18628       BUFx6f                       (122.7, 114.5)
_21639_              AND2x2, the ready gate       (124.6, 100.2)
load_slew15829       BUFx6f                       (123.3, 55.1)
rebuffer2465         BUFx3                        (123.4, 8.6)
``dw2_ready``        output pin, south edge       (124.3, 0.0)
==================== ============================ =====================

The reset enters at the middle of the north edge and the device-write
port 2 leaves at the middle of the south edge, so the path runs the whole
355 um height of the die down the spine, in a nearly straight column of
repeaters 40 to 70 um apart. Its 252 ps are wire and repeaters; the ready
gate sits 100 um above the south edge beside the other device-write
ports. Nothing in the placement is out of line, and the path's slack is
set by the pin plan, which puts the reset on the north edge and the
device-write ports on the south edge.

5 Survivor 2's equivalence, tried again
=======================================

The pending row of ``mutant-equiv`` has a 'tool:' reason, so the job was
tried again on commit 832e7d0 (``tools/README.rst``, section 5, and its
log). With the clock gates read as load enables, and with each other
power-up rule of unreset registers, the checker ended ``INCONCLUSIVE``
after 1,000 to 1,131 s within a budget of 1,800 s, and its account of
the open goals names the relation that it lacks: the answered and status
bits of entry 7, which the sby proof's invariant ties to the entry's
valid bit. ``mutant-equiv`` stays pending, and ``mutant-proofs`` proves
survivor 2 in both release runs.

6 CI dry run
============

``.ci/run`` ran in a fresh clone of commit cf2f71d (the release commit
with its placed pictures and tools notes), started with an empty
environment and a ``HOME`` that does not exist, with little else running
on the machine. It printed ``ci: 18 passed, 0 failed`` and ended with exit 0
after 916 s (15 min 16 s); its longest steps were ``power-checks``
(489 s) and ``function-top`` (350 s).

7 Not done
==========

- ``mutant-equiv`` is pending, so the release bar of an empty
  ``signoff/pending`` is not met.
- The IR drop and offset misses of section 3 stand.
- The placed pictures were drawn for the 1.125 GHz grade only
  (``make flow-images`` draws the default grade).
