.. ============================================================================
.. 024-whole-signoff.rst : whole sign-off of both levels on 90985cf
.. ============================================================================

===============================================
Runs 024 and 025: Whole Sign-off of Both Levels
===============================================

Both levels were rebuilt from commit 90985cf into an empty build folder
(``make slice-final slice-views top-final``) and judged by the sign-off
command in full, the slice first and then the top.

The slice passed every check (SIGNOFF PASS, 27 checks) once its mutant
row was removed, since the testbench cases of commit 416ac3f kill the
survivors that the row listed.

The top failed three checks, listed below with their figures.

=========== ==================================================================
Check       Result
=========== ==================================================================
gatesim     0 of 22 runs, the bank's one-hot assertions fire before reset
ir          VDD 6.95% at (187.9, 87.0), VSS 2.52% at (187.9, 265.1), 147.1 mW
levels      the slice's report was rewritten during the top's run
=========== ==================================================================

Flat timing (``make flat-timing``) gave +13.4 ps of setup at SS and
+10.3 ps of hold at FF in func mode, and +80.9 ps and +10.3 ps in shift
mode. The scan shift simulation passed on all 21 chains. The top's IR
run was repeated alone (power and ir only) after the slice had passed;
its figures are those in the table. The top's whole run was not repeated.
