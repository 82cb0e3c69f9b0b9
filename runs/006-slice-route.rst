.. ============================================================================
.. 006-slice-route.rst : slice from placement to GDS and its sign-off
.. ============================================================================

=================================================
Run 006: Slice from Placement to GDS and Sign-off
=================================================

1 Design
========

The slice netlist with SPILL_DEPTH 23 (SHA-256 2a58da34b49b, 23,854 cells,
RTL of commit 6f366d4) was taken from placement through clock tree,
routing and finish to GDS, and signed off whole. The floorplan comes from
the netlist's area as before, which gives a core of 93.690 x 172.260 um and
a die of 95.850 x 174.420 um. Every stage was run with
``make slice-place slice-cts slice-route slice-finish slice-final``, and
the slack of each stage was read with ``make slice-timing STAGE=...`` at SS
and FF in one session.

The clock tree is built on the registers alone. The four SRAM clock pins
are taken off the clock net before the tree and each gets a buffer of its
own after it, fed from the net that drives the nearest leaf buffer. The
SDC is then read again with the tree built, and timing is repaired at SS
and FF.

2 Runs
======

Three layouts were made on the same netlist. They are listed below with
the slack read on extracted wires after detailed routing.

===== ======================================== ========= ========= =========
Run   Change                                   Setup SS  Hold      IR VDD
===== ======================================== ========= ========= =========
A     repair margins 0 ps setup, 10 ps hold    +4.9 ps   +9.9 ps   not run
B     margins 15 ps setup, 20 ps hold          +12.5 ps  +16.9 ps  1.42%
C     B with M6 straps 0.544 um wide           +21.8 ps  +16.6 ps  0.84%
===== ======================================== ========= ========= =========

The margins of run B were chosen on first readings of run A that showed
hold misses of up to 9 ps at FF. Those readings were taken in a session in
which the extraction had not reached the timer, so that the nets had no
parasitics at all. A hold-only ECO on the routed database of run B
(``make slice-eco``) added seven buffers for these misses and lowered
setup to +8.8 ps. Read again with the extraction handed to the timer
through a SPEF, run A met both checks as listed above, and run B met hold
by 16.9 ps without the ECO. The ECO's result was set aside, and the final
layout carries none. The estimated wires of global route read setup about
6 ps better than the extraction of run A (+11.3 against +4.9 ps). The
larger margins were kept for the top, and cost 956 hold buffers against
757 in run A.

The first whole sign-off of run B failed the drop analysis on VDD. The
top feeds each supply every 27 um, and the nearest VDD feed of a west SRAM
is 13.4 um east of its centre. The drop was 9.9 mV at the SRAM, against
about 0.8 mV at the cells beside it::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.4151 % (at most 1), 9.91 mV at u_bank0.u_sram_a.u_macro (9.44, 131.232)

The sign-off's solver script was run again by hand with one layer's
resistance halved at a time. M6 alone moved the drop, as listed below.

================ ===========
Layer halved     VDD drop
================ ===========
none             1.42%
M4               1.36%
M5               1.38%
M6               0.82%
================ ===========

Run C therefore widens the M6 straps from 0.288 to 0.544 um, an odd
multiple of the layer's 32 nm width step. Global routing of run C had 42
gcell edges over the adjusted capacity and none over the real one, against
74 in run B, and the router left no violation.

3 Stages of run C
=================

Slack is in ps, read on estimated wires up to global route and on
extracted wires after routing. Area is that of the die's cells and SRAMs.

================== ======== ===== ======== ============================= ===== ==========
Stage              Setup    TNS   Hold     Overflow                      DRC   Area um2
================== ======== ===== ======== ============================= ===== ==========
placement (ideal)  +20.7    0     -0.2     --                            --    9,346
clock tree         +20.8    0     +17.2    --                            --    9,481
global route       +22.8    0     +18.1    42 edges over adjusted, 0     --    9,513
routed, extracted  +21.8    0     +16.6    --                            0     9,513
================== ======== ===== ======== ============================= ===== ==========

The tree has 75 buffers, a latency of 146 to 152 ps at SS and a skew of
6 ps. Repair added 865 hold buffers after the tree and 91 at global route.

4 Sign-off
==========

The whole sign-off of run C (``signoff run signoff/dbu_slice.toml -j 8
--record``) failed on the mutant score alone, which then went into
``signoff/pending``. A second whole run of the same layout ended as
follows::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN dbu_slice (not signed off): 27 passed; open: mutants

Its figures are listed below.

============================= ==============
Figure                        Value
============================= ==============
Setup slack (SS, func)        +39.7 ps
Hold slack (FF, func)         +18.6 ps
Clock latency, skew           144 ps, 14 ps
Clock slew                    33.6 ps
Placed cells                  28,126
Cell area                     3,811.7 um2
Wire length                   253,764 um
Power                         33.7 mW
VDD drop                      0.84% (5.9 mV)
============================= ==============

Before the second run, the test-mode port, which nothing in the slice
reads, was listed under ``[[allow]]``, and scan was listed under
``[[inserted]]`` with ``scan_en`` held at 0. The mutant score is the
bench's. The comparison with the RTL is not a full proof: 80 of 9,699
compare points, all SRAM write-data pins, rest on 20,000 random cycles.

5 Port budgets
==============

``make slice-budgets`` reads the top's placed database (its run with the
SPILL_DEPTH 16 slice, ideal clocks, func mode) with the slice's SS view, and
measures for each slice port the time that the spine spends outside the
slice. For an input that is the arrival at the slice pin from the spine's
launch register. For an output it is the wire and logic from the slice pin
to the spine's register, with that register's setup time. The worst ports
are listed below in ps, beside the slack that the routed slice keeps on the
same group at SS.

========== ========== ========== ========== ========== ============
Group      Slice 0    Slice 1    Slice 2    Slice 3    Slice slack
========== ========== ========== ========== ========== ============
inputs     393.3      406.4      376.9      416.2      +130.2
outputs    190.8      250.0      192.8      268.4      +84.4
wake_vec   395.5      529.7      387.5      531.8      +21.8
========== ========== ========== ========== ========== ============

Against the budgets of the constraints (355.5, 533.3 and 738.8 ps
outside), the inputs are short by up to 61 ps, at ``cfg_spill_en`` and the
request tags of the south slices, while the outputs and ``wake_vec`` leave
far more than they need. Budgets of about 420 ps for the inputs, 320 ps for
the outputs and 600 ps for ``wake_vec`` would cover the spine's worst port
with 50 to 70 ps to spare. The slice would keep about 65 ps on its inputs
and gain 213 ps on its outputs and 139 ps on its wake path.
The constraints were not changed in this run.

6 Not done
==========

The ECO stage now reads the extraction through a SPEF and keeps 5 ps of
hold in hand. Run on run C outside the make target, it added one buffer and
routed clean, and its result was not used. With the flow's 20 ps it had
padded 37 ends that met hold with 755 buffers. The hand-off views were
written from run C and were not read back at the top. Flat timing of the
top with the routed slice was not run.
