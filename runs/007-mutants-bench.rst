.. ============================================================================
.. 007-mutants-bench.rst : mutant run after the bench was strengthened
.. ============================================================================

===========================================
Run 007: Mutants After Strengthening Tests
===========================================

After run 005 the testbench gained the test classes listed there. The
RTL had moved too (key-syndrome Match, wake output register, spill depth
23), so the sign-off command drew a new set of mutants. The run used the
bench and RTL of commit 839f0a2 at 8 cores.

The results are listed below.

=========================== ============ ============ ==========
Check                       Run 005      Run 007      Bar
=========================== ============ ============ ==========
Mutants, all modules        20 of 30     27 of 30     26 of 30
Mutants, control logic      16 of 20     20 of 20     14 of 20
Lines covered               pass         99.7%        90%
Branches covered            pass         98.3%        90%
=========================== ============ ============ ==========

On a local rebuild of run 005's draw, the new bench catches 48 of those 50
mutants, 12 of its 14 survivors among them.

Three survivors remain, and no test at the ports can tell them apart from
the design, for the reasons below.

* An arm-ordering entry's valid bit stuck at 1 in the waiting logic. An
  entry that is routed and unanswered is always valid.
* The device-source bound of the kind table stuck at 1. Only arms and
  disarms carry source 6, and the result is used for lookups only.
* The comparison for data bit 29 in the decoder's field test replaced by
  that of check bit 2. Injection through ``INJECT`` flips tag bits 0 and 1
  only, so neither syndrome occurs.

The two uncovered lines of the decoder handle a single error in the kind
field, which the ports cannot inject either.

The slice's own sign-off (run 006) drew its mutants from the slice's
modules and caught 25 of 30, below the bar of 26. That item stands in
the pending list.
