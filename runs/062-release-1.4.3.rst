.. ============================================================================
.. 062-release-1.4.3.rst : fabric reset mend, new tops, release 1.4.3
.. ============================================================================

===================================================================
Run 062: Release 1.4.3, the Fabric Slave's Reset Mend in New Tops
===================================================================

Run 062 mends two faults of the fabric slave ``dbu_ahb_regs``, adds a
bench for each, lays out the top of both grades again from the mended
RTL and signs both grades off. The slices are unchanged and were rebuilt
byte for byte. Every figure below comes from the runs named in its
section, made on 2026-12-25 on a new machine with an empty build folder.

1 Cause and fix
===============

The output of the fabric's copy of the core reset synchronizer,
``core_alive``, falls with ``rst_n`` at any time against ``hclk``. It
fed the D logic of ``readyout_q``, ``resp_q``, ``error_wait_q``,
``read_wait_q`` and the snapshot and injection handshakes, which take one
decision together. A fall inside the sampling window of an edge, widened
by the spread of the paths to those D pins, could leave them split: the
slave idle with HREADYOUT low for good after a core-side read, or a
one-cycle ERROR, a stale OKAY read and a lost CTRL write after an access
accepted at that edge. Now one register, ``alive_q``, takes the
synchronizer's output, and ``STATUS.CORE_READY``, the address-phase ERROR
and the handshakes' cancel read it. The read whose wait state meets the
reset keeps the raw output through one flip-flop of its own,
``read_fail_q``, which turns the cycle after the wait state into an
ERROR's first cycle (HREADYOUT is ``readyout_q & ~read_fail_q``, HRESP
``resp_q | read_fail_q``). A read whose snapshot copies may already have
cleared therefore still ends in ERROR, as the design review's finding B5
requires.

The fabric took the core's double-error request whatever the core's
state. The fabric's synchronizer has no reset and the core's
``ecc_pending_q`` is reset synchronously, so both can hold power-up values
until ``clk`` has run with ``rst_n`` low, and a fabric that left reset
first could set ``IRQ_STATUS.ECC_DOUBLE`` with no error. The request is
now taken and acknowledged only while ``alive_q`` is high. The other
crossings were read for the same cause: the core takes an injection or
snapshot request only once it has seen it low since its own reset, the
fabric's handshakes stay cleared while ``alive_q`` is low, and a stale
acknowledge only delays the next double-error request. ``CTRL.SPILL_EN``
is a level, not a request, and the core sees its power-up value only if
it leaves reset before ``hclk`` has had an edge with ``hresetn`` low
(listed in the README).

2 Benches
=========

Both benches stand beside the locked one (verification plan, section 11),
run in CI and among the own checks, and fail on the slave from before the
mend, which their self-tests restore by a patch.

=================== ======================= ======================================
Bench               Mended RTL              RTL before the mend
=================== ======================= ======================================
``fabric-reset``    4,880 trials, 0 fail    591 fail: HREADYOUT held low 202,
                                            one-cycle ERROR 212, ERROR without
                                            its second cycle 209, stale OKAY 97,
                                            CTRL write in ERROR 145, CTRL read
                                            wrong 105 (trials can show several)
``power-up``        68 runs, 0 fail         68 fail, ``IRQ_STATUS`` reads 1 in each
=================== ======================= ======================================

The fabric bench maps the slave to a generic netlist and gives each
flip-flop's D input its own delay (0 to 40 ps, 16 draws), then sweeps the
fall of ``rst_n`` in 1 ps steps across five edges of a core-side read.
With every delay equal, the slave before the mend passed all 4,880
trials, so its failures come from the split alone. The locked bench
passed its 16 runs on the mended RTL, line and branch coverage stayed at
100% and 99.6%, and the mutant draw is unchanged (28 of 30, 20 of 20 in
control, survivors 2 and 20).

3 Layouts
=========

The slices were rebuilt from the same inputs, and their record items and
pictures came out equal to release 1.4.2's. The tops were laid out again
from the mended RTL. Two flow changes came out of that:

- The top's placement left the stretch of scan chain 16 with only gated
  flip-flops, and the stitch stopped. A chain now borrows the next
  free-running flip-flop along the serpentine from the chains behind it
  (commit f5af481); every chain keeps its length.
- The 1.2 GHz top aimed its slice clock pins 10 ps late. Each pin then
  took one delay buffer of about 15 ps and landed 12 ps over its aim, and
  ``offset-bar`` read the slices 14.2 ps after the spine (384.3 against
  370.1 ps), outside its 10 ps window. Two layouts were built to the end
  and judged by ``clock-tree`` and ``offset-bar``: the aim kept late with an SLVT delay cell gave
  -6.6 ps, and the aim on time, which needs no pin buffer, gave -1.5 ps
  (373.7 against 375.2 ps). Commit 9f0e671 takes the second for the
  1.2 GHz grade. The 1.125 GHz grade keeps its aim (+2.6 ps).

The tops against release 1.4.2's, from the record runs of section 4 and
``make flat-timing``:

========================== ============ ============ ============ ============
Item                       1.125 GHz    1.125 GHz    1.2 GHz      1.2 GHz
                           1.4.2        1.4.3        1.4.2        1.4.3
========================== ============ ============ ============ ============
Synthesized cells, top     20,249       20,521       20,383       20,427
Cell area, top (um2)       5,152.7      5,288.3      5,291.0      5,306.6
Wire length, top (um)      417,868      435,607      420,276      427,459
Setup / hold, top (ps)     +34.1 / +9.5 +30.0 / +9.3 +16.5 / +9.8 +22.5 / +9.8
Flat func setup / hold     +27.7 / +9.6 +27.0 / +9.4 +16.5 / +8.5 +22.8 / +8.5
Flat shift setup           +59.1        +90.9        +59.2        +64.6
Workload power, unit (mW)  127.833      128.134      134.177      134.334
Logic power (mW)           29.167       29.468       32.361       32.518
Top drop VDD / VSS (%)     0.737/0.784  0.875/0.736  0.775/0.848  0.815/0.973
SLVT share of the unit     9.7%         10.5%        15.5%        15.7%
Offset (ps)                +8.1         +2.6         +3.8         -1.5
========================== ============ ============ ============ ============

The spine's chains are 1,663 x 3 and 1,664 flip-flops on ``clk`` as
before, and the fabric chain holds 67 (65 before, ``alive_q`` and
``read_fail_q`` added). The synthesized top holds 272 more cells at
1.125 GHz and 44 more at 1.2 GHz; only two flip-flops and a few gates
were added to the RTL, so most of the difference is synthesis taking
other choices on the changed netlist.

4 Record runs
=============

``make signoff-record`` at 30430e0's layout inputs (commit f5af481 and the
RTL before it) in both grades, in the working build folder, then, for
the 1.2 GHz top laid out again with the aim on time, the top's sign-off
with ``--record`` on its own (``signoff run signoff/dbu_top.toml -D
grade=1200 -D suffix=-1200 -D build=build/g1200 -j 8 --record``), whose
levels check read the 1.2 GHz slice's record run::

    SIGNOFF PASS dbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dbu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbu_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slices' rows of ``runs/signoff.csv`` did not change. ``make
own-checks`` on the same layouts passed 35 of 36 targets in each grade,
the four reset bench targets among them, with ``mutant-equiv`` open
(INCONCLUSIVE after 486 s). ``make logic-power`` and ``make ir-bar``
passed in both grades. On the 1.2 GHz layout aimed 10 ps late, the own
checks failed ``offset-bar`` alone (+14.2 ps).

5 Release runs
==============

``make signoff`` in a fresh clone of 30430e0 with default options and
``build`` linked to an empty folder, and ``make signoff GRADE=1200`` the
same way in a fresh clone of c64a2ad. The two commits differ only in the
1.2 GHz top's clock aim (9f0e671) and its record rows, so the 1.125 GHz
grade's build inputs are the same at both.

============================ ============================ ============================
Item                         1.125 GHz, 30430e0           1.2 GHz, c64a2ad
============================ ============================ ============================
Sign-off, both levels,       SIGNOFF PASS ``dbu_slice``   SIGNOFF PASS
release bars                 (29 passed), ``dbu_top``     ``dbu_slice-1200`` (29),
                             (30 passed)                  ``dbu_top-1200`` (30)
Record items                 17 of 17 and 19 of 19 equal  17 of 17 and 19 of 19 equal
Top DEF                      identical to the record      identical to the record
                             run's                        run's
Logic power                  29.468 mW, limit 40.417 mW   32.518 mW, limit 43.509 mW
Offset                       +2.6 ps                      -1.5 ps
Own checks                   37 of 38 pass;               37 of 38 pass;
                             ``mutant-equiv`` OPEN,       ``mutant-equiv`` OPEN,
                             in ``signoff/pending``       in ``signoff/pending``
Exit, wall time              0 after 6,516 s              0 after 6,703 s
============================ ============================ ============================

The verdicts, as the logs give them::

    SIGNOFF PASS dbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: own checks open: mutant-equiv
    SIGNOFF PASS dbu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: own checks open: mutant-equiv

The 1.125 GHz top's run (seconds from its start)::

    PASS  slack        42 of 42 items passed, 140 s
    PASS  crossings    7 of 7 items passed, 254 s
    PASS  bench        16 of 16 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  gatesim      24 of 24 items passed, 708 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

A first release run of the 1.2 GHz grade at 30430e0 was started beside
the 1.125 GHz one and stopped during its slice sign-off, once the own
checks of its layout in the working build had failed ``offset-bar``. The
1.2 GHz top of the release run at c64a2ad came out identical to the
layout that the trial of section 3 built with the aim set on the command
line, which the record run judged.

A CI dry run of ``.ci/run`` in a fresh clone of 111e697 (the release
commits' code with the new pictures), with an empty environment
(``env -i`` with only ``PATH``) and no ``HOME``, beside the release runs:
``ci: 23 passed, 0 failed``, exit 0 after 938 s, the four reset bench
targets 9 s or less each.

6 Interface figures
===================

The interface specification now gives the figures that a user or a test
needs (sections 3.3, 3.6 and 6). They were read from the RTL and checked
in short directed simulations of the RTL at both grades, outside the
tree: under full contention at one bank a port's ready was low for at
most 11 cycles, lookups were read by edge 52 and the last arm answered
after edge 45 (after edge 22 with no other arm in flight); ``INJECT``
marked the arm accepted at edge 4 or 5 at 1.125 GHz (30 trials) and 5 at
1.2 GHz (52 trials), counted from the first ``clk`` edge after the
``hclk`` edge that completes the write; the slices' pin register took a
new ``CTRL.SPILL_EN`` at the third ``clk`` edge in 60 trials, and arms
whose edge 5 fell at edges 1 to 3 were refused and at edges 4 to 6
spilled; ``SNAP_BUSY`` cleared at the seventh or eighth ``hclk`` edge;
``ECC_DOUBLE`` was set 6.8 to 9.2 ns after a double-bit error's
write-back. The cases one edge later, where a change falls inside a
synchronizer's sampling window, and the double-error time while an
earlier error is still crossing, were reasoned and not simulated.

7 Not done
==========

- ``mutant-equiv`` stays pending: survivor 2 ended INCONCLUSIVE after
  486 s again in every own-checks run, and no new hint was tried.
- The reset benches' limits are listed in the verification plan,
  section 11, and in the README's weaknesses. Neither bench ran on a
  synthesized or routed netlist.
- The flat shift paths of the new tops, which rose to +90.9 and
  +64.6 ps, were not traced.
- The top ECO still times setup with both corners loaded.
- The interface figures for changes inside a synchronizer's sampling
  window were reasoned, not simulated.
