.. ============================================================================
.. 005-mutants.rst : first mutant and coverage run
.. ============================================================================

======================================
Run 005: First Mutant and Coverage Run
======================================

The sign-off command's coverage and mutant checks ran on the top with the
testbench of commit 87fceb9 and the RTL of commit 94b3070 (14 minutes at 4
cores).

The results are listed below.

=========================== ============ ==========
Check                       Result       Bar
=========================== ============ ==========
Coverage (lines, branches)  pass         90%
Mutants, all modules        20 of 30     26 of 30
Mutants, control logic      16 of 20     14 of 20
=========================== ============ ==========

The survivors showed test classes that the bench lacked: lookups whose
line differs from an armed one in a single address bit, context bits that
no wake from a given slice or from the spill buffer had set, the hash of
every port against every address bit, updates and disarms of spilled
monitors, both banks of a slice spilling in one cycle with various free
counts, the recorded set of a double error, the snapshot being taken on a
write only, and round-robin fairness at the bank arbiters. The testbench
was extended with these classes rather than with cases aimed at single
mutants.
