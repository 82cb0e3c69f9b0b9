.. ============================================================================
.. 032-release.rst : release run of both levels, make signoff on c0034ef
.. ============================================================================

=============================================
Runs 032 and 033: Release Run of Both Levels
=============================================

1 Commands
==========

The release run was made in a fresh clone of commit c0034ef with an empty
build folder, by one command::

    make signoff FLOW_CORES=8 THREADS=8

It built the slice to GDS and its views, ran the slice's whole sign-off
(run 032), built the top to GDS with the four slices merged, ran the own
checks, ran the top's whole sign-off (run 033) and collected the hand-off
files. It took 44 min 41 s of wall time (253 min of processor time) and
ended with exit 0. The slice's ``--record`` rewrote ``runs/signoff.csv``
in the clone before the top was built, so the top's build stamp and the
hand-off manifest say "tree modified". That file is the only change, and
it is committed with this record.

2 Sign-off
==========

Both levels passed every check that applies. The verdicts are listed
below::

    SIGNOFF PASS dbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of each level are listed below.

======================== ==================== ====================
Figure                   dbu_slice (032)      dbu_top (033)
======================== ==================== ====================
Setup WNS, SS            +19.5 ps             +37.9 ps
Hold WNS, FF             +9.9 ps              +9.9 ps
Cells at synthesis       23,767               20,875 (spine)
Cell area                3,809.1 um2          5,141.1 um2 (spine)
Die area                 16,718 um2           84,175 um2
Power, workload, TT      33.42 mW             145.8 mW
Static drop VDD          0.51%                1.12% (limit 2%)
Static drop VSS          0.65%                1.33% (limit 2%)
Mutants caught           29 of 30, 20 of 20   27 of 30, 20 of 20
Gate-level runs          22 of 22             22 of 22
======================== ==================== ====================

From the top's report::

    PASS  slack        42 of 42 items passed, 119 s
    PASS  ir           2 of 2 items passed, 617 s
            drop/VDD: 1.1213 % (at most 2), 7.85 mV at clock_u_slice0_buffer (99.9, 266.49)
            drop/VSS: 1.3253 % (at most 2), 9.28 mV at clock_u_slice1_buffer (99.9, 88.56)
    PASS  levels       build/signoff/slice-full/report.json says PASS
    PASS  goals        4883 (at least 4500), 9 (at most 9), 0 (at most 0), 84175 (at most 85000)

The design rule deck ran on a sample of the die, as the sign-off draws
it: 36 of the slice's 180 windows and 173 of the top's 864. The rest of
each die was not checked by the deck in this run.

3 Own checks
============

Every own check and its self-test passed (``own-checks: PASS, 15
targets``). Their figures are listed below.

============================ ===================================================
Check                        Result
============================ ===================================================
Flat timing, func            setup +29.5 ps at SS, hold +9.3 ps at FF
Flat timing, shift           setup +105.9 ps at SS, hold +9.3 ps at FF
Slice port budgets           16 groups of 4 slices in 4 runs, each side inside
                             its own budget
Scan shift                   21 chains pass, 738 flip-flops in each slice
                             chain, 1,657 in chains 16 to 19, 65 in chain 20
Four-state check             pass, 427 cycles after reset
SLVT share                   slice 9.6%, whole unit 10.9% (limit 35%)
Utilization                  placed slice 56.1% of netlist cells and SRAMs
                             (58.3% with taps and placement's buffers), routed
                             slice 58.9%, spine 34.4%
Floorplan check              placed slice 11 of 11, final slice 10 of 10, top
                             10 of 10
============================ ===================================================

The worst flat path of each class, in func mode, is listed below.

================== ============ =========== ==================================================
Class              Setup, SS    Hold, FF    Worst setup path
================== ============ =========== ==================================================
inside a slice     +29.5 ps     +10.2 ps    u_slice1 write-back tag to its SRAM's write data
spine to slice     +125.4 ps    +63.1 ps    arbiter tag to u_slice2's request FIFO
slice to spine     +87.4 ps     +45.9 ps    u_slice1 ``wake_vec[249]`` to the ready bitmap
inside the spine   +45.3 ps     +10.2 ps    ready map search to the bitmap
port to register   +60.5 ps     +9.3 ps     ``dw0_valid`` to the port's skid register
================== ============ =========== ==================================================

The clock arrivals, without derates, are listed below in ps.

=================================== ============ ============ ===========
Sinks                               Mean, SS     Skew, SS     Skew, FF
=================================== ============ ============ ===========
Slice alone, flip-flops and SRAMs   134.0        36.3         27.8
Slice clock pins at the top         175.2        1.4          1.4
Spine flip-flops                    335.5        19.5         16.4
All core sinks, flat                313.2        52.5         29.2
=================================== ============ ============ ===========

At SS the slices' registers are clocked about 35 ps before the spine's
(means of 300.6 and 335.5 ps). Flat timing meets with that skew, and the
slice budgets count from the slice's own reference register, but the
skew was not balanced.

4 Hand-off
==========

``make handoff`` collected 47 files (474 MB) into ``build/handoff``,
each named in ``MANIFEST.txt`` with its size and SHA-256, and its
self-test failed on a missing flat timing folder and on an empty slice
view as it must. The main files are listed below.

================================ ============
File                             Bytes
================================ ============
dbu_slice/dbu_slice.gds          46,954,122
dbu_slice/dbu_slice.lef          69,092
dbu_slice/dbu_slice_budget.sdc   153,056
dbu_top/dbu_top.gds              102,748,952
dbu_top/dbu_top.lef              72,126
dbu_top/dbu_top.v                7,777,564
dbu_top/dbu_top_SS.lib           1,190,484
================================ ============

5 Not run or not checked
========================

The deck covered a sample of windows only (section 2). Capture-mode
timing and the TT corner were not timed flat. The SPEF files of the three
corners come from one set of extraction rules. The timing views are
written in the layout mode, with ``scan_en`` free. The SRAM's timing and
power are estimates (a typical view and 3 mW). The floorplan check's
utilization item was changed at c0034ef to the specification's definition
after the placed total (58.3%) had failed its band of 56 +-2 points, and
the total is now reported without a bound.
