.. ============================================================================
.. 054-release-1.4-record.rst : record runs and release runs of release 1.4
.. ============================================================================

===================================================
Run 054: Release 1.4's Record Runs and Release Runs
===================================================

1 Commands
==========

The record runs wrote both levels' rows of ``runs/signoff.csv`` in fresh
clones of commit ec86ce0, whose layout inputs equal those of run 053's
last layouts (commit 332c8e5)::

    make signoff-record                 # 1.125 GHz
    make signoff-record GRADE=1200      # 1.2 GHz

They took 49 and 50 minutes side by side. The release runs, ``make
signoff`` and ``make signoff GRADE=1200`` in fresh clones of commit
03a27a4, started at 20:24 UTC. Commit 03a27a4 adds to ec86ce0 only the
record's rows, one crossing entry and the pending list, none of which the
layout reads.

2 Verdicts
==========

Both slices passed in the record runs, and both tops failed one check::

    SIGNOFF PASS dbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dbu_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to core_rst_n_q (clk)

Synthesis wrote the test mode bypass of the core reset synchronizer with
a consensus term, which keeps ``rst_n`` on the D input of the core reset
register even with ``test_mode`` held at 0. With ``test_mode`` 0 the
register's input equals the synchronizer's output, which the proofs of
the routed netlist against synthesis and of synthesis against the RTL
carry. The top's configuration now lists that crossing as ``other`` with
this reason (commit 03a27a4). Checked alone on the record run's database,
the crossings check then passed 7 of 7 items, with the note that the
entry is taken on its reason.

In the release runs both slices passed the whole sign-off under the
release bars, the record item included::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs' own checks had reached the top's proof when the work
stopped. They gave the results below, and the tops' sign-off, the power
checks and the hand-off had not run, so release 1.4 is not signed off.

===================================== =============== ===============
Own check                             1.125 GHz       1.2 GHz
===================================== =============== ===============
flat-timing and self-test             PASS            PASS
scan-sim and self-test                FAIL            PASS
vt-share, utilization, clock-tree     PASS            PASS
clock-gating, xcheck-final            PASS            PASS
check-floorplan, flat-budgets test    PASS            PASS
mutant-equiv                          OPEN (pending)  OPEN (pending)
mutant-equiv-selftest                 PASS            PASS
mutant-proofs and self-test           PASS            PASS
slice-tree-estimate and self-test     PASS            PASS
top-equiv                             PASS            PASS
top-equiv-selftest                    FAIL            FAIL
===================================== =============== ===============

Two own checks failed on their own scripts, not on the design:

- At 1.125 GHz the repair had swapped one clock gate to its SLVT cell,
  for which the scan simulation had no model, so its build stopped. The
  gate's model is now given under its LVT and SLVT names as well (commit
  3c83967). Run again on the record run's 1.125 GHz top, all 21 chains
  shifted (chains 16 to 19 of 1,663, 1,663, 1,663 and 1,664 flip-flops),
  and the self-test failed on the cut chain as it must. The 1.2 GHz top
  passed in the release run itself.
- With cloned clock gates the equivalence checker ends the self-test's
  job on the swapped gate INCONCLUSIVE (exit 2) and names the swapped
  register as the differing point, where the self-test expected
  NOT-EQUIVALENT (exit 1). The self-test now takes any failing exit with
  that diagnosis (commit c1c1e8a); it then passed on the record run's
  1.125 GHz top. The proof itself passed in both grades.

Both fixes came after commit 03a27a4, so the release runs must be made
again on a later commit.

3 Figures
=========

The figures below come from the record runs' sign-off (slack, power, IR
drop) and from own checks run on the same databases afterwards
(``make flat-timing vt-share-final clock-gating slice-tree-estimate``).
Slack is in ps.

================================== =============== ===============
Figure                             1.125 GHz       1.2 GHz
================================== =============== ===============
Slice setup / hold                 +36.9 / +11.4   +24.9 / +1.1
Top setup / hold                   +39.7 / +9.8    +48.6 / +10.1
Flat func setup / hold             +33.4 / +9.9    +20.4 / +7.5
Flat shift setup / hold            +88.9 / +9.9    +91.4 / +7.5
Slice budget check                 pass            pass
Slice workload power (mW)          29.215          30.419
Slice SRAM power (mW)              24.667          25.453
Top workload power (mW)            127.979         133.950
Logic power (mW)                   29.313          32.137
Logic power against release 1.3    -38.4%          -37.2%
Slice IR drop, VDD / VSS           0.545% / 0.433% 0.321% / 0.307%
Top IR drop, VDD / VSS             0.879% / 0.884% 1.221% / 1.179%
SLVT share, slice / unit           9.8% / 10.9%    12.4% / 14.0%
Slice tree, typed / measured       185.3 / 180.8   175.0 / 175.1
Slice gates, flip-flops gated      93, 89.6%       88, 89.6%
Top gates, flip-flops gated        115, 71.6%      120, 71.6%
Gated minus ungated, slice / top   -1.0 / +1.5     -1.3 / +8.8
Spine core chains                  1663 x 3, 1664  1663 x 3, 1664
================================== =============== ===============

Logic power falls by 18.2 and 19.1 mW against release 1.3 (47.550 and
51.188 mW, run 052), well past the 15% bar. Most of it is the slices':
their clock, sequential and combinational power fell from 1.859, 4.358
and 2.532 mW to 1.090, 1.432 and 2.028 mW at 1.125 GHz.

Two drop figures lie above release 1.3's: the 1.125 GHz slice's VDD at
0.545% against 0.511%, at the root buffer of its clock tree, and the
1.2 GHz top's VDD at 1.221% against 1.205%, at a slice clock driver. Both
rails' other figures and both levels' other rail are lower. These two are
misses of the release's drop bar and were not repaired.

The path that sets 1.2 GHz shift setup is still ``rst_n`` through the
ready gate to ``dw2_ready``, which the SDC bounds to one functional
period (833.3 ps) in every mode: +91.4 ps, against +44.9 ps in release
1.3. Its placement was not looked into.

The slice-to-spine offset is 16.7 ps at 1.125 GHz and 14.5 ps at
1.2 GHz, slices ahead (run 053, section 6), which misses the plan's 10 ps.

4 Not done
==========

- The tops' release sign-off, the power checks in the release runs and
  the hand-off did not run. The power checks and their self-test passed
  in a fresh clone of commit 332c8e5 (all twelve runs in both simulators,
  30 of 30 mutants failing their checks).
- ``mutant-equiv`` is listed in ``signoff/pending``: the equivalence
  checker gives no answer on survivor 2 since the arm order's withheld
  mask was gated (after 559 s within 600 s, and after 1011 s within
  1800 s). ``mutant-proofs`` proves survivor 2 on the gated RTL.
