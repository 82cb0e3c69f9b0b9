.. ============================================================================
.. 036-release-1.0.1.rst : release run of 1.0.1, make signoff on 7f292ac
.. ============================================================================

=================================================
Runs 036 and 037: Release Run of Release 1.0.1
=================================================

1 Commands
==========

Release 1.0.1 adds the ``ecc_slots`` testbench run, the equivalence proofs
of the top's two mutants that no port sequence can show, the release bars
in ``make signoff`` and the release run's thread counts as every step's
default. Its RTL, constraints and layout scripts are those of release 1.0.

The release run was made in a fresh clone of commit 7f292ac with an empty
build folder, by one command with no options::

    git clone REPOSITORY rel101 && cd rel101
    mkdir -p /var/cache/multihull-dbu/build-rel101
    ln -s /var/cache/multihull-dbu/build-rel101 build
    make signoff

The defaults gave 8 threads to the layout flow, synthesis and simulation,
5 jobs to the slice's sign-off and 8 to the top's. The command built the
slice to GDS and its views, ran the slice's whole sign-off with
``--release`` (run 036), built the top to GDS with the four slices merged,
ran the own checks, ran the top's whole sign-off with ``--release`` (run
037) and collected the hand-off files. It took 47 min 26 s of wall time
(269 min of processor time, 7.7 GB at most) and ended with exit 0. The
clone stayed unmodified, so the hand-off manifest names commit 7f292ac as
clean.

A first attempt on commit 01fd2e4 gave both ``--release`` and ``--record``
and stopped after the slice's layout, because the sign-off refuses that
pair::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run therefore compares its figures with the committed
``runs/signoff.csv`` (the record check), and ``make signoff-record``
writes that file in whole runs of their own. The file was left as
release 1.0 wrote it, and both record checks passed against it.

2 Sign-off
==========

Both levels pass every check that applies, under the release bars. The
verdicts are listed below::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures of each level are listed below. Every layout figure
equals release 1.0's, because the layouts are the same (section 4).

======================== ==================== ====================
Figure                   dbu_slice (036)      dbu_top (037)
======================== ==================== ====================
Setup WNS, SS            +19.459 ps           +37.861 ps
Hold WNS, FF             +9.868 ps            +9.851 ps
Cells at synthesis       23,767               20,875 (spine)
Cell area                3,809.1 um2          5,141.1 um2 (spine)
Die area                 16,718 um2           84,175 um2
Power, workload, TT      33.42 mW             145.77 mW
Mutants caught           30 of 30, 20 of 20   28 of 30, 20 of 20
Gate-level runs          24 of 24             24 of 24
Bench runs               12 of 12             12 of 12
======================== ==================== ====================

From the top's report::

    PASS  bench        16 of 16 items passed, 579 s
    PASS  gatesim      24 of 24 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 1428 s
            note: survivor 2 (all): rtl/dbu_arm_order.sv:183: u_arm_order.entry_valid_q[7] stuck at 1 in 'entry_valid_q[e] & entry_routed_q[e]', in the logic of u_arm_order.waiting
            note: survivor 20 (all): rtl/dbu_pkg.sv:47: 'src <= 3'd5' stuck at 1 in '(src >= 3'd2) && (src <= 3'd5)', in the logic of u_slice0.u_bank0.mt_fires
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The slice's draw had no survivor. Its former survivor 2 and the top's
former survivor 28, both in the decoder's field compare, are caught by
``ecc_slots``. The top's two survivors above are proved equivalent to the
RTL by ``make mutant-proofs`` in the own checks of the same run (section
3).

3 Own checks
============

Every own check and its self-test passed (``own-checks: PASS, 17
targets``). Their figures equal release 1.0's (run record 032), as listed
below.

============================ ===================================================
Check                        Result
============================ ===================================================
Flat timing, func            setup +29.5 ps at SS, hold +9.3 ps at FF
Flat timing, shift           setup +105.9 ps at SS, hold +9.3 ps at FF
Slice port budgets           16 groups of 4 slices in 4 runs pass
Scan shift                   21 chains pass
Four-state check             pass, 427 cycles after reset
SLVT share                   slice 9.6%, whole unit 10.9% (limit 35%)
Utilization                  routed slice 58.9%, spine 34.4%
Floorplan check              placed slice, final slice and top pass
Mutant proofs                arm_order, spine_sources and bank_kind0 to
                             bank_kind3 pass (9 to 32 s each), and each fails
                             on its bad input in the self-test
============================ ===================================================

4 Repeatability
===============

The DEF files of both levels equal release 1.0's byte for byte (SHA-256
581e4511... for the slice, 307ce2d8... for the top), as does the slice's
final netlist. The GDS files have the same sizes and differ in 1,888 bytes
(slice) and 2,200 bytes (top), the first of them in the library's date
fields. The streams were not compared further.

5 Not run or not checked
========================

The design rule deck covered a sample of windows, 36 of the slice's 180
and 173 of the top's 864. Capture-mode timing and the TT corner were not
timed flat. The SPEF files of the three corners come from one set of
extraction rules, and the timing views are written in the layout mode.
The SRAM's timing and power are estimates. ``make signoff-record`` was not
run, since the record check passed against the committed record. A
continuous-integration run on the release commit was made separately
(section 6 of the README lists its result).
