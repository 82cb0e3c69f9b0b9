.. ============================================================================
.. runs.rst : table of the layout and verification runs
.. ============================================================================

==================
Multihull-DBU Runs
==================

1 Run table
===========

Each run that decided something is listed below, with its record. Slack is
at SS in func mode with the project's constraints, in ps. A dash marks a
figure that the stage does not give.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Date
     - RTL commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area um2
   * - 001
     - 2026-12-22
     - 66ef1e7
     - slice
     - synthesis, SPILL_DEPTH 8 to 32
     - +0.0 (estimate)
     - --
     - --
     - --
     - --
     - 2,703 at depth 16
   * - 002
     - 2026-12-22
     - 66ef1e7
     - slice
     - placement
     - +26.0
     - 0
     - --
     - --
     - --
     - --
   * - 002
     - 2026-12-22
     - ff5c23e
     - top
     - placement
     - -121.4
     - -1,469
     - --
     - --
     - --
     - --
   * - 003
     - 2026-12-22
     - de1056f
     - slice
     - placement (Match restructured)
     - +20.1
     - 0
     - --
     - --
     - --
     - --
   * - 004
     - 2026-12-22
     - 9f8ada7
     - top
     - placement (wake output register)
     - -8.2
     - -16.8
     - --
     - --
     - --
     - --
   * - 005
     - 2026-12-22
     - 94b3070
     - top
     - mutants and coverage on RTL
     - --
     - --
     - --
     - --
     - --
     - --
   * - 006 B
     - 2026-12-22
     - 6f366d4
     - slice
     - GDS, sign-off (VDD drop failed)
     - +12.5
     - --
     - +16.9
     - 0 (74 edges over adjusted capacity)
     - --
     - --
   * - 006 C
     - 2026-12-22
     - 6f366d4
     - slice
     - GDS, sign-off (mutants open)
     - +39.7
     - 0
     - +18.6
     - 0 (42 edges over adjusted capacity)
     - 0
     - 3,812
   * - 007
     - 2026-12-22
     - 839f0a2
     - top
     - mutants and coverage on RTL, strengthened bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - 020
     - 2026-12-22
     - ff5c23e
     - top
     - clock tree, five builds
     - --
     - --
     - --
     - --
     - --
     - --
   * - 021
     - 2026-12-22
     - 839f0a2
     - top
     - GDS, run F after ECO
     - +16.4
     - 0
     - +10.3
     - 0 (40 edges over adjusted capacity)
     - 0
     - about 5,260 (own cells)
   * - 022
     - 2026-12-22
     - 839f0a2
     - top
     - flat timing, run 021 F with slice 006 C
     - +13.4
     - 0
     - +10.3
     - --
     - --
     - --
   * - 023
     - 2026-12-22
     - ff5c23e
     - top
     - scan shift simulation, 21 chains
     - --
     - --
     - --
     - --
     - --
     - --
   * - 024
     - 2026-12-22
     - 90985cf
     - slice
     - whole sign-off, SIGNOFF PASS
     - +39.7
     - 0
     - +18.6
     - --
     - 0
     - 3,812
   * - 025
     - 2026-12-22
     - 90985cf
     - top
     - whole sign-off, FAIL on gatesim, IR (VDD 6.95%) and levels
     - +15.2
     - 0
     - +10.2
     - --
     - 0
     - 5,163
   * - 027
     - 2026-12-22
     - ba26076
     - slice
     - sign-off timing on port budgets from the routed top
     - +19.5
     - 0
     - +28.3
     - --
     - --
     - 3,809
   * - 027
     - 2026-12-22
     - ba26076
     - top
     - flat timing and budget check on the new slice views
     - +29.5
     - 0
     - +19.0
     - --
     - --
     - 5,172
   * - 028
     - 2026-12-22
     - 93d8570
     - slice
     - own checks on the final layout, utilization 58.9%, clock skew
       13.2 ps at SS, floorplan check FAIL (utilization, chain tracer)
     - --
     - --
     - --
     - --
     - --
     - 3,812
   * - 028
     - 2026-12-22
     - 93d8570
     - top
     - own checks and hand-off, spine utilization 34.6%, flat clock
       skew 35.3 ps at SS
     - +13.4
     - 0
     - +10.3
     - --
     - --
     - 5,163
   * - 029
     - 2026-12-22
     - d2bd097
     - top
     - GDS, flat timing, scan shift, spine count
     - +16.4
     - 0
     - +10.3
     - 0 (39 edges over adjusted capacity)
     - 0
     - 3,300 (synthesis)
   * - 030
     - 2026-12-22
     - 8100890
     - slice
     - whole sign-off, SIGNOFF PASS
     - +39.7
     - 0
     - +18.6
     - --
     - 0
     - 3,812
   * - 031
     - 2026-12-22
     - 8100890
     - top
     - every check but drc, FAIL on IR only (VDD 6.95%), gatesim 22 of 22
     - +15.2
     - 0
     - +10.2
     - --
     - --
     - 5,163
   * - 026
     - 2026-12-22
     - d2bd097
     - top
     - IR on the grid of 90985cf, VDD 6.95%, VSS 2.52% (fail)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 026
     - 2026-12-22
     - 0ecfc03
     - top
     - GDS with the new grid, IR VDD 1.27%, VSS 1.30% (pass)
     - -4.8
     - -5.6
     - +10.8
     - --
     - 0 (173 of 864 windows)
     - 5,166
   * - 032
     - 2026-12-22
     - c0034ef
     - slice
     - release run, whole sign-off, SIGNOFF PASS
     - +19.5
     - 0
     - +9.9
     - --
     - 0
     - 3,809
   * - 033
     - 2026-12-22
     - c0034ef
     - top
     - release run, whole sign-off, SIGNOFF PASS, own checks pass
     - +37.9
     - 0
     - +9.9
     - --
     - 0
     - 5,141
   * - 034
     - 2026-12-22
     - c0034ef
     - slice
     - release bars on release 1.0's databases, SIGNOFF PASS
     - +19.5
     - 0
     - +9.9
     - --
     - 0
     - 3,809
   * - 035
     - 2026-12-22
     - c0034ef
     - top
     - release bars on release 1.0's databases, SIGNOFF PASS
     - +37.9
     - 0
     - +9.9
     - --
     - 0
     - 5,141
   * - 036
     - 2026-12-23
     - 7f292ac
     - slice
     - release 1.0.1, whole sign-off with the release bars, SIGNOFF PASS
     - +19.5
     - 0
     - +9.9
     - --
     - 0
     - 3,809
   * - 037
     - 2026-12-23
     - 7f292ac
     - top
     - release 1.0.1, whole sign-off with the release bars, SIGNOFF PASS, own checks pass
     - +37.9
     - 0
     - +9.9
     - --
     - 0
     - 5,141
   * - 038
     - 2026-12-23
     - 7f292ac
     - flat
     - release 1.0.1's layouts timed flat at 833.3 ps (cost of the 1.2 GHz grade)
     - -26.0
     - -1,505
     - +9.3
     - --
     - --
     - --
   * - 039
     - 2026-12-23
     - df432cd
     - flat
     - 1.2 GHz grade, layouts 1 to 7; layout 7 passes flat timing and the slice budget check
     - +18.1
     - 0
     - +8.2
     - --
     - --
     - --
   * - 040
     - 2026-12-23
     - 1363505
     - slice
     - 1.2 GHz grade, whole sign-off writing the record, SIGNOFF PASS
     - +15.2
     - 0
     - +9.1
     - --
     - 0
     - 3,932
   * - 041
     - 2026-12-23
     - 1363505
     - top
     - 1.2 GHz grade, whole sign-off writing the record, SIGNOFF PASS
     - +17.6
     - 0
     - +9.5
     - --
     - 0
     - 5,167
   * - 042
     - 2026-12-23
     - fd9b18f
     - slice
     - release 1.1 (1.2 GHz grade), whole sign-off with the release bars, SIGNOFF PASS
     - +15.2
     - 0
     - +9.1
     - --
     - 0
     - 3,932
   * - 043
     - 2026-12-23
     - fd9b18f
     - top
     - release 1.1 (1.2 GHz grade), whole sign-off with the release bars, SIGNOFF PASS, own checks pass
     - +17.6
     - 0
     - +9.5
     - --
     - 0
     - 5,167
   * - 044
     - 2026-12-23
     - 36773ff
     - top, both grades
     - revision B ECO stage on the rebuilt release tops; frozen, slack, electrical, routing, placement and equiv pass
     - +36.8 / +17.8
     - 0
     - +9.85 / +9.5
     - --
     - 0
     - 5,167 / 5,196
   * - 045
     - 2026-12-23
     - 066c19b
     - slice and top, 1.125 GHz
     - revision B, whole sign-off writing the record, SIGNOFF PASS at both levels, own checks pass
     - +36.8
     - 0
     - +9.85
     - --
     - 0
     - 5,167
   * - 046
     - 2026-12-23
     - 066c19b
     - slice and top, 1.2 GHz
     - revision B, whole sign-off writing the record, SIGNOFF PASS at both levels, own checks pass except ``slice-tree-estimate`` (open)
     - +17.8
     - 0
     - +9.5
     - --
     - 0
     - 5,196
   * - 047
     - 2026-12-23
     - f62385a
     - slice and top, 1.125 GHz
     - release 1.2 (revision B), whole sign-off with the release bars, SIGNOFF PASS at both levels, own checks pass
     - +36.8
     - 0
     - +9.85
     - --
     - 0
     - 5,167
   * - 048
     - 2026-12-23
     - f62385a
     - slice and top, 1.2 GHz
     - release 1.2 (revision B), whole sign-off with the release bars, SIGNOFF PASS at both levels, own checks pass except ``slice-tree-estimate`` (open)
     - +17.8
     - 0
     - +9.5
     - --
     - 0
     - 5,196
   * - 049
     - 2026-12-23
     - 1c8dc7c
     - top, 1.125 GHz
     - release 1.3's top from revision B's RTL on release 1.2's slice, own checks pass, whole sign-off writing the record (``levels`` fails on the seeded slice's older report, all else passes)
     - +19.3
     - 0
     - +10.5
     - 0
     - 0
     - 5,207
   * - 049
     - 2026-12-23
     - 1c8dc7c
     - top, 1.2 GHz
     - as above, 1.2 GHz grade
     - +30.3
     - 0
     - +9.5
     - 0
     - 0
     - 5,290
   * - 050
     - 2026-12-23
     - 9758d60
     - slice and top, 1.125 GHz
     - release 1.3 (revision B in the RTL), whole sign-off with the release bars, SIGNOFF PASS at both levels, own checks pass
     - +19.3
     - 0
     - +10.5
     - 0
     - 0
     - 5,207
   * - 051
     - 2026-12-23
     - 9758d60
     - slice and top, 1.2 GHz
     - release 1.3 (revision B in the RTL), whole sign-off with the release bars, SIGNOFF PASS at both levels, own checks pass
     - +30.3
     - 0
     - +9.5
     - 0
     - 0
     - 5,290
   * - 052
     - 2026-12-23
     - 9758d60
     - slice and top, both grades
     - power baseline of release 1.3 from runs 050 and 051 (logic power 47.550 and 51.188 mW, targets 40.417 and 43.509 mW) and register activity of the RTL workload run (record 052)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 053
     - 2026-12-23
     - e12344e to 332c8e5
     - slice and top, both grades
     - layouts of the gated RTL: SRAM clocks off gated leaves, chain ends, the slice ECO's internal margin, the slice tree and offset, scan enable setup out of the layout mode (record 053); last layouts flat func +33.4 and +20.4 ps
     - --
     - --
     - --
     - --
     - --
     - --
   * - 054
     - 2026-12-23
     - ec86ce0, 03a27a4
     - slice and top, both grades
     - release 1.4's record runs (slices SIGNOFF PASS, tops FAIL on one crossing, since listed; logic power 29.313 and 32.137 mW) and release runs (slices SIGNOFF PASS under the release bars, tops not finished) (record 054)
     - +39.7 / +48.6
     - 0
     - +9.8 / +10.1
     - 0
     - 0
     - 5,187 / 5,418
   * - 055
     - 2026-12-24
     - 832e7d0
     - slice and top, both grades
     - release 1.4's release runs, ``make signoff`` and ``make signoff GRADE=1200`` in fresh clones: SIGNOFF PASS at both levels of both grades under the release bars, own checks pass but for ``mutant-equiv`` (pending); figures equal to run 054's (record 055)
     - +39.7 / +48.6
     - 0
     - +9.8 / +10.1
     - 0
     - 0
     - 5,187 / 5,418
   * - 056
     - 2026-12-24
     - 832e7d0 and four trials
     - slice and top, both grades
     - layout trials against the drop and offset misses: M5 pairs at row ends and the late aim kept met the drop and offset bars, but no trial met every bar in both grades; none is in the tree (record 056)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 057
     - 2026-12-24
     - 5cfd33f, d52f8a8, 0ed15fc
     - slice and top, both grades
     - release 1.4.1's layouts: trial B in the tree, the 1.2 GHz ``scan_in`` budget miss traced to the slice ECO's hold repair and mended, the 1.125 GHz SLVT share brought back under its bar; flat func +27.7 and +16.5 ps, offset +8.1 and +3.8 ps (record 057)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 058
     - 2026-12-24
     - 0ed15fc, d52f8a8 (record), ecd56dc (release)
     - slice and top, both grades
     - release 1.4.1's record runs (SIGNOFF PASS at both levels of both grades; logic power 29.167 and 32.361 mW; every rail under release 1.3's drop; offset +8.1 and +3.8 ps) and release runs on ecd56dc (SIGNOFF PASS at both levels of both grades under the release bars, record items equal, own checks pass but ``mutant-equiv``, pending) (record 058)
     - +34.1 / +16.5
     - 0
     - +9.5 / +9.8
     - 0
     - 0
     - 5,153 / 5,291
   * - 059
     - 2026-12-24
     - ecd56dc (databases), 8d4b367 to HEAD
     - release 1.4.1's release databases, both grades; proof attempts
     - no layout: placed DEFs written by make, the flat shift path traced (slew repair after global routing), clock-gate enable sources checked (all from registers), survivor 2 retried (undecided), survivor 20's kinds 1 and 3 and the whole unit against release 1.3 tried (record 059)
     - --
     - --
     - --
     - --
     - --
     - --
   * - 060
     - 2026-12-24
     - 0fe63fb (release runs), dcf0c32
     - slice and top, both grades
     - release runs at 0fe63fb in fresh clones: SIGNOFF PASS at both levels of both grades, record items equal, logic power 29.167 and 32.361 mW; own checks 32 of 34, ``gate-enables`` failed on the top's views not yet written (prerequisites added in dcf0c32; passes by hand) and ``mutant-equiv`` pending; survivor 2 tried a fourth time and survivor 20's kind 1 at 10,800 s, both undecided (record 060)
     - +34.1 / +16.5
     - 0
     - +9.5 / +9.8
     - 0
     - 0
     - 5,153 / 5,291
   * - 061
     - 2026-12-24
     - a1b1cd2
     - slice and top, both grades
     - release 1.4.2's release runs, ``make signoff`` and ``make signoff GRADE=1200`` in fresh clones of a1b1cd2: SIGNOFF PASS at both levels of both grades under the release bars, record items equal (release 1.4.1's layouts and figures), logic power 29.167 and 32.361 mW, own checks 33 of 34 with ``gate-enables`` passing and ``mutant-equiv`` pending, exit 0 after 7,278 and 7,448 s; CI dry run 18 passed in 952 s; after it, CI runs the register-activity self-test (4e2f901, 19 passed in 936 s) (record 061)
     - +34.1 / +16.5
     - 0
     - +9.5 / +9.8
     - 0
     - 0
     - 5,153 / 5,291
   * - 062
     - 2026-12-25
     - 30430e0 (1.125 GHz), c64a2ad (1.2 GHz)
     - top of both grades laid out again, slices rebuilt unchanged
     - fabric slave reset mend (``alive_q``, ``read_fail_q``, double-error request taken only while the core is out of reset) with the benches ``fabric-reset`` and ``power-up``; scan stitch borrows a free-running end flip-flop (f5af481); 1.2 GHz slice clock pins aimed on time (9f0e671, offset +14.2 to -1.5 ps); record runs SIGNOFF PASS at both levels of both grades; release run at 30430e0 (1.125 GHz) SIGNOFF PASS at both levels, record items equal, own checks 37 of 38 with ``mutant-equiv`` pending, exit 0 after 6,516 s; release run at c64a2ad (1.2 GHz) SIGNOFF PASS at both levels, record items equal, own checks 37 of 38, exit 0 after 6,703 s; CI dry run on 111e697 23 passed in 938 s (record 062)
     - +30.0 / +22.5
     - 0
     - +9.3 / +9.8
     - 0
     - 0
     - 5,288 / 5,307

2 Releases
==========

Each release is named by the commit on which its release run was made,
which holds its build inputs. The commits after it add only records and
documents. A tag may mark a release as well, but nothing depends on one.
The releases are listed below.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Build inputs
     - Runs
     - Slice
     - Top
     - Release bars
   * - 1.0
     - 7a0caf8
     - c0034ef
     - 032, 033 (record 032)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - not applied in the release run, passed later on its databases
       (runs 034 and 035)
   * - 1.0.1
     - 7f292ac
     - 7f292ac
     - 036, 037 (record 036)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels
   * - 1.1 (1.2 GHz grade, ``make signoff GRADE=1200``)
     - fd9b18f
     - fd9b18f
     - 042, 043 (record 042)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels
   * - 1.2 (revision B, 1.125 GHz, ``make signoff``)
     - f62385a
     - f62385a
     - 047 (record 047)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels, own checks pass
   * - 1.2 (revision B, 1.2 GHz, ``make signoff GRADE=1200``)
     - f62385a
     - f62385a
     - 048 (record 047)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels, ``slice-tree-estimate`` open
   * - 1.3 (revision B in the RTL, 1.125 GHz, ``make signoff``)
     - 9758d60
     - 9758d60
     - 050 (record 050)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels, own checks pass
   * - 1.3 (revision B in the RTL, 1.2 GHz, ``make signoff GRADE=1200``)
     - 9758d60
     - 9758d60
     - 051 (record 050)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels, own checks pass
   * - 1.4 (clock gating, both grades, ``make signoff`` and ``make signoff GRADE=1200``)
     - 832e7d0
     - 832e7d0
     - 055 (record runs 054 on ec86ce0, same layout inputs)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels; own checks pass but ``mutant-equiv``,
       pending with a 'tool:' reason; the drop bar is missed on two
       rails and the offset bar in both grades (README)
   * - 1.4.1 (release 1.4 laid out again, both grades, ``make signoff`` and ``make signoff GRADE=1200``)
     - ecd56dc
     - ecd56dc
     - 058 (record runs on 0ed15fc and d52f8a8, same layout inputs; layouts 057)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels; own checks pass but ``mutant-equiv``,
       pending with a 'tool:' reason; drop, offset, SLVT, timing and
       power bars met (README)
   * - 1.4.2 (release 1.4.1's layouts with every own check, both grades, ``make signoff`` and ``make signoff GRADE=1200``)
     - a1b1cd2
     - a1b1cd2
     - 061 (record 061; record runs of 058, whose items the release runs equal)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels; own checks pass but ``mutant-equiv``,
       pending with a 'tool:' reason, ``gate-enables`` included; the
       figures are release 1.4.1's (README)
   * - 1.4.3 (fabric reset mend, new tops, 1.125 GHz, ``make signoff``)
     - 30430e0
     - 30430e0
     - 062 (record 062; record run on 30430e0)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels; own checks pass, the reset benches
       included, but ``mutant-equiv``, pending with a 'tool:' reason
   * - 1.4.3 (fabric reset mend, new tops, 1.2 GHz, ``make signoff GRADE=1200``)
     - c64a2ad
     - c64a2ad
     - 062 (record 062; record runs on 30430e0 and, for the top, c64a2ad)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - applied at both levels; own checks pass, the reset benches
       included, but ``mutant-equiv``, pending with a 'tool:' reason
