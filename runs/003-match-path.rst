.. ============================================================================
.. 003-match-path.rst : Match path before and after the key syndrome
.. ============================================================================

===========================================
Run 003: Match Path and the Key Syndrome
===========================================

The first slice RTL corrected each slot and then compared its tag. In the
first synthesis the path from the SRAM's ``rd_out`` (240 ps with the 10%
derate) ran through about 240 ps of syndrome XORs, 90 ps of error decode,
180 ps of folded compare and 85 ps of decisions, and missed the clock by
about 45 to 55 ps before placement. Placed, the same RTL met with +40 ps,
because placement sized and swapped threshold voltages on the path.

The comparison was changed to use the syndrome of the word with the key in
place of the compared field (commit de1056f), which runs beside the plain
syndrome. The results are listed below.

=================================== ============= =============
Figure (SS)                         Before        After
=================================== ============= =============
Synthesis estimate slack, 888.8 ps  +0.6 ps       +0.0 ps
Synthesis estimate slack, 720 ps    -10.4 ps      +2.3 ps
Placed Match slack                  +40.2 ps      +47.0 ps
Cells on the placed Match path      19            15
Placed slice WNS                    +21.2 ps      +20.1 ps
Slice cells                         18,998        20,155
SLVT share                          9.9%          7.2%
=================================== ============= =============

The gain at the design clock is small, because synthesis sizes until it
just meets, but the run at 720 ps shows about 12 ps more headroom. The new
comparison was checked against the old decode-and-compare over 1.6 million
words with every error pattern of up to two bits. The worst path of the
slice is now in the spill buffer's write-back enables, and at placement
the ``wake_vec`` outputs.
