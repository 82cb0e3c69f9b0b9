.. ============================================================================
.. 060-release-runs-at-0fe63fb.rst : release runs after release 1.4.1, proof attempts
.. ============================================================================

====================================================================
Run 060: Release Runs at 0fe63fb, the Fourth Try of Survivor 2
====================================================================

Run 060 changes no layout. It made one release run per grade on commit
0fe63fb, the first commit with the own check ``gate-enables``, and tried
the pending equivalence proofs again. Every figure below comes from the
runs named in its section, made on 2026-12-24.

1 Release runs at 0fe63fb
=========================

``make signoff`` and ``make signoff GRADE=1200``, each in a fresh clone of
0fe63fb with default options, side by side:

============================ ============================ ============================
Item                         1.125 GHz                    1.2 GHz
============================ ============================ ============================
Sign-off, both levels        SIGNOFF PASS ``dbu_slice``,  SIGNOFF PASS
                             ``dbu_top``                  ``dbu_slice-1200``,
                                                          ``dbu_top-1200``
Record items                 17 of 17 and 19 of 19 equal  17 of 17 and 19 of 19 equal
Logic power                  29.167 mW                    32.361 mW
Own checks                   32 of 34 pass;               32 of 34 pass;
                             ``gate-enables`` FAIL,       ``gate-enables`` FAIL,
                             ``mutant-equiv`` OPEN        ``mutant-equiv`` OPEN
Exit, wall time              2 after 7,273 s              2 after 7,274 s
============================ ============================ ============================

The layouts and figures are release 1.4.1's (run 058); every record item
is equal to the record runs'. ``gate-enables`` failed in both grades on a
missing input, ``build/dbu_top/views/dbu_top.v``: the own checks ran
before the top's views were written, and the target named no
prerequisite. Commit dcf0c32 makes both levels' hand-off netlists its
prerequisites. Run by hand in the same clones after the release runs,
with the Makefile of dcf0c32, the check passed: 93 slice and 115 top
gates at 1.125 GHz, 87 and 121 at 1.2 GHz, none with an enable from an
input, an SRAM or a hardened block. No release run has yet been made on
dcf0c32, so ``gate-enables`` has not passed inside a release run.

2 Survivor 2, a fourth time
===========================

The hint statements of the equivalence checker were searched again
(the tools' notes, section 5, and their log of the mutant runs).
Two more statements were found: one that skips the search and pairs the
registers by name, which gave the same open relation in 2.5 s that the
search gives in about 900 s (entry 7's answered and status bits without a
partner), and one that makes a callable piece of a design's nets. Neither
lets an invariant name a storage cell, so the invariant that survivor 2
needs (an entry that is routed and not answered is valid) still cannot
be given. ``mutant-equiv`` stays pending; ``mutant-proofs`` proves the
survivor.

3 Survivor 20, kind 1
=====================

The read of kind 1 behind the bank wrapper, at a budget of 10,800 s with
four threads, ended undecided after 10,079 s ("no relation between the
registers was found"), as at 3,600 and 5,400 s in run 059.

4 Pictures of the 1.2 GHz grade
===============================

From commit 3c7b278 the placed and routed pictures take the grade's
suffix. ``make flow-images slice-image top-image GRADE=1200`` in the
1.2 GHz release clone (pulled to 01cd6cd, which changes no build input)
wrote the placed DEFs from the placed databases, rebuilt nothing else,
and drew ``dbu_slice_placed_1200.png``, ``dbu_slice_routed_1200.png``,
``dbu_top_placed_1200.png`` and ``dbu_top_routed_1200.png``.

5 Not done
==========

- No release run on dcf0c32.
