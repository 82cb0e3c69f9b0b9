.. ============================================================================
.. 030-gatesim-levels.rst : gate-level runs and levels after the assertion enable
.. ============================================================================

=======================================================
Runs 030 and 031: Gate-level Runs and Levels of the Top
=======================================================

Both levels were rebuilt from commit d2bd097 into an empty build folder
(``make slice-final slice-views`` then ``make top-final``). That commit
lets the testbench enable the design's assertions only once both resets
have acted, and restores the request FIFO's overflow assertion.

The top's gate-level runs alone (``--only gatesim``, run top-gatesim)
passed 22 of 22, against 0 of 22 in run 025. The RTL runs from random
starts 2 and 3 failed at the bank's one-hot assertion without the enable
and pass with it, which shows that the enable, and not a change of the
netlist, removed the failures.

The slice's whole run (030, on 8100890, the same RTL and layout) then
passed every check. The top was run next with every check but drc
(031, run top-nodrc), after the slice's run had finished.

=========== ===================== =========================================
Check       Run 025 (90985cf)     Run 031 (8100890)
=========== ===================== =========================================
gatesim     0 of 22               22 of 22 (run top-gatesim)
levels      fail                  pass once its pending row is removed
ir          VDD 6.95%, VSS 2.52%  unchanged: VDD 6.95%, VSS 2.52%
other       pass                  26 checks pass, drc not run
=========== ===================== =========================================

The slice's figures repeat those of run 024: setup +39.7 ps at SS, hold
+18.6 ps at FF, 33.7 mW, 23,854 cells. The top's are setup +15.2 ps,
hold +10.2 ps and 147.1 mW. The top's drc was left out of run 031 because
the grid is to change; it passed in run 025 on the same layout.
