.. ============================================================================
.. 059-after-release-1.4.1.rst : reads of release 1.4.1's databases, and proof attempts
.. ============================================================================

=====================================================
Run 059: Release 1.4.1's Databases Read Again, Proofs
=====================================================

Run 059 changes no layout. It reads the databases that release 1.4.1's
release runs built (run 058: ``make signoff`` and ``make signoff
GRADE=1200`` in fresh clones of commit ecd56dc), adds two make rules and
an own check, and retries the equivalence proofs that are still open.
Every figure below comes from those databases or from the runs named in
its section, made on 2026-12-24.

1 Placed pictures
=================

``make flow-images`` drew the placed pictures from each level's
``3_place.def``, which no rule wrote, so for release 1.4.1 it had been
written by hand. From commit 8d4b367 the target depends on both DEFs,
which the existing rule writes from ``3_place.odb``. With the DEFs
removed from the 1.125 GHz release build, ``make flow-images`` wrote both
and drew ``dbu_slice_placed.png`` and ``dbu_top_placed.png`` byte for byte
equal to the committed pictures, in 4 s.

2 The path that sets flat shift setup
=====================================

Flat shift setup at SS is set in both grades by ``rst_n`` to a
``dw*_ready`` output, as in release 1.4 (run 055, section 4). Each
``dw*_ready`` is its port's ``lookup_ready_q`` bit gated by ``rst_n``
(``dbu_top``, the ready assignments). The SDC bounds ``rst_n`` by the
crossing bound (833.3 ps at 1.2 GHz, 888.9 at 1.125 GHz) and the output
budget takes 485 ps of it, which leaves 348.3 and 403.8 ps. From the flat
reports of the release runs (``dbu_top/flat/shift_slow.setup_paths.rpt``)
and the routed DEF:

============================ ================== ==================
Figure                       1.125 GHz          1.2 GHz
============================ ================== ==================
Endpoint                     ``dw0_ready``      ``dw2_ready``
``rst_n`` pin (um)           107.4, 355.3       120.1, 355.3
Output pin (um)              101.5, 0.0         124.3, 0.0
Buffers and the AND2 gate    12 + 1             11 + 1
Arrival, required (ps)       344.3, 403.8       289.1, 348.3
Slack (ps)                   +59.1              +59.2
Release 1.4: buffers,        10 + 1, 314.4,     8 + 1, 255.3,
arrival, slack               +88.9              +91.4
============================ ================== ==================

``rst_n`` enters at the die's top edge and the ``dw*_ready`` pins leave at
its bottom edge, 355 um below, as the pin plan puts them. Every cell of
the path lies within 3 um of a straight line between the two pins, in the
spine's channel between the slice columns (x 101 to 108 um at 1.125 GHz,
120 to 124 um at 1.2 GHz), with the AND2 gate at y 128.0 and 95.8 um. The
path makes no detour; it is the die's height in repeaters.

Read in each stage's database of the release build, the 1.125 GHz
path's buffers stand from these stages on: seven of its thirteen cells
after placement, all thirteen from the repair after global routing, which
added six buffers named ``load_slew*``, the repair of slew and load. At
1.2 GHz, eight of twelve stand after placement, the repair after the tree
added two (``rebuffer4558``, ``rebuffer4586``) and the repair after
global routing two more (``load_slew15065``, ``load_slew14930``). The top
ECO added none in either grade. No bar covers shift setup; the path was
left as it is.

3 Clock-gate enable sources
===========================

``make gate-enables`` (commit e4ad9ff) walks back from each gate's
``ENA`` pin in each level's hand-off netlist (``dbu_slice/views`` and
``dbu_top/views``) and fails on a start that is an input pin of the level,
an SRAM output, a slice output, another gate, an undriven net or an
unknown cell. On the release builds of both grades:

============== ======================= =======================
Level          1.125 GHz               1.2 GHz
============== ======================= =======================
slice          93 gates, PASS          87 gates, PASS
top            115 gates, PASS         121 gates, PASS
============== ======================= =======================

``make gate-enables-selftest`` passed on both grades. With the first
gate's enable moved to the input ``req0_valid`` the check failed with
``FAIL u_bank0.u_fifo.g_entry[0].u_clock_gate.u_icg: input req0_valid``;
moved to bit 127 of an SRAM's read data it failed with ``sram
u_bank0.u_sram_a.u_macro/rd_out[127] (fakeram_256x128)``; on a missing
netlist it stopped with "missing or empty input". Each run takes about
3 s.

4 Timing views, one corner a session
====================================

The sign-off's closing notes were corrected: a partition's timing view
is to be written in a session of its own for each corner, since with
several corners loaded the fast view gets the slow delays. The flow has
done so since release 1.4 (``slice_views.tcl`` and
``slice_mode_views.tcl`` load one corner's libraries a session). Read in
release 1.4.1's 1.125 GHz views, the first clock-to-output arc
(``evt0_ecc_double``) gives 196.0 ps at FF, 249.8 at TT and 346.8 at SS
for the smallest load, so the fast view carries the fast delays.

5 Survivor 2 of the arm order, tried again
==========================================

The sign-off's notice asked again for every 'tool:' row to be tried.
``mutant-equiv`` was run by hand on the reset job's folder, with the same
equivalence checker build (tools/README.rst, section 5, and the log
it names give the tool's answers):

- Hint files now reach a chain of middle netlists (``middle``, ``chain``,
  ``link``), and the checker proved the link from a middle copy of the
  mutant's netlist to the netlist, but still no hint line could name a
  storage cell or a net of either design, so the invariant that the proof
  lacks (an entry that is routed and not answered is valid) could not be
  given.
- The reset job at a budget of 7200 s, as written and with the gates read
  as load enables and ``unset_registers: coupled``, ended INCONCLUSIVE
  after 1457 and 1459 s: the search stopped on its own, not on the budget.
- With ``unset_registers: unseen`` it ended NOT-EQUIVALENT in 21 s on the
  power-up alone, a claim that does not hold for this block.

The row stays in ``signoff/pending``, with the 7200 s run added to its
reason. ``mutant-proofs`` (SymbiYosys) still proves survivor 2.

6 Survivor 20's reads of kinds 1 and 3
======================================

The bank wrapper that passes the spine's lookup sources
(tools/README.rst, section 5) still had release 1.3's bank ports; it
now takes release 1.4's ``test_enable`` and ``search_valid``, and the job
holds ``test_enable`` at 0. With three threads each, beside the other
runs, kinds 1 and 3 ended INCONCLUSIVE after 3260 and 3261 s at a budget
of 3600 s ("no relation between the registers was found"), and again
after 4971 and 4969 s at a budget of 5400 s with four threads each. Kind 0,
which the equivalence checker had proved on release 1.3's bank, ended INCONCLUSIVE on
release 1.4's after 3297 s at 3600 s. ``bank_kind0`` to ``bank_kind3`` of
``make mutant-proofs`` (SymbiYosys) still prove all four reads.

7 The whole unit against release 1.3
====================================

``make equiv-release-top`` (tools/README.rst, section 5.1) compared the
whole unit's RTL with release 1.3's from both resets, with every input
free. The bare top differed at ``arm_rsp_ctx[2]`` in 46 s, an unreset
payload of release 1.4 shown while ``arm_rsp_valid`` is low. Behind the
port wrapper that masks it, the job ended INCONCLUSIVE after 914 s at a
budget of 900 s and after 2492 s at 3600 s, with 9552 registers left
without a partner. The self-test's bad bank ended NOT-EQUIVALENT in 48 s.
The locked bench remains the evidence that the unit behaves as release
1.3's at its ports.

8 CI dry run
============

``.ci/run`` ran in a fresh clone of commit 2487eaa, started with an empty
environment (``env -i`` with only ``PATH``) and so no ``HOME``, beside two
equivalence runs of section 6. It printed ``ci: 18 passed, 0 failed`` and
ended with exit 0 after 941 s (15 min 41 s). The commits after 2487eaa
change only documents and records.

9 Not done
==========

- ``mutant-equiv`` stays pending (section 5).
- The top ECO still times setup with both corners loaded (run 058,
  section 6); no layout was made in this run.
- No release run was made of the commits of this run; release 1.4.1
  (commit ecd56dc) stays the release, and ``gate-enables`` was run on its
  databases by hand, not inside its release runs.
