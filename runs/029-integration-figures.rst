.. ============================================================================
.. 029-integration-figures.rst : rebuild for the spine count and integration
.. ============================================================================

============================================
Run 029: Spine Cell Count and Integration
============================================

1 Design
========

Both levels were rebuilt from commit d2bd097 into an empty build folder
for the figures of the integration notes and the spine's count by unit.
The commands were run in order at 4 threads.

::

    make synth-top THREADS=4
    make slice-final slice-views FLOW_CORES=4 THREADS=4
    make top-final FLOW_CORES=4 THREADS=4
    make flat-timing FLOW_CORES=2
    make scan-sim FLOW_CORES=4
    python3 scripts/spine_cells.py build/dbu_top/synth/dbu_top.v --lib SS_LIBERTY...
    python3 scripts/def_pins.py build/dbu_top/final/dbu_top.def
    CLOCK_CORNER=SS CLOCK_...=... $PLACE_ROUTE_EXE -exit -no_init -threads 4 scripts/clock_arrivals.tcl

``SS_LIBERTY`` stands for the slow Liberty files of the three threshold
voltages. The clock script runs in the place-and-route shell once for SS
and once for FF, with the same inputs as flat timing in ``CLOCK_*``
variables. The top netlist came out as SHA-256 9514fe9fedf6,
the netlist of run 021 F, and the layout, the flat timing and the ECO
repeated runs 021 F and 022 to the tenth of a picosecond.

2 Spine count
=============

The spine has 20,875 cells and 3,300.1 um2 with the slices as black
boxes. Synthesis flattens the spine, so ``scripts/spine_cells.py`` counts
registers and clock gates by instance path and gives each unnamed gate to
the unit whose registers it feeds, or that drives it when it feeds
several. Its output was::

    dbu_port_in         594       0   1,510   2,104     310.5
    dbu_voq           3,696       0     622   4,318   1,137.1
    dbu_bank_arb        568       0   2,940   3,508     483.4
    dbu_arm_order       516       0   1,927   2,443     330.2
    dbu_ready_map       618       0   4,481   5,099     570.9
    dbu_counters        626       0   1,308   1,934     294.0
    ...
    dbu_top               5       0     865     870      87.9
    Total             6,705      81  14,089  20,875   3,300.1

The largest groups of the top's glue are the arm context decode shared by
the arm ordering and the ready map (255 gates) and the handshakes between
queues and arbiters. ``scripts/spine_cells_selftest.sh`` runs the count on
a missing, a truncated and a garbled netlist, and passed because all three
failed::

    spine_cells_selftest: truncated.v: spine_cells: FAIL ... statement 32003: cannot read 'OA33x2_ASAP7_75t_L _25
    spine_cells_selftest: the count failed on all three bad netlists

``scripts/def_pins_selftest.sh`` did the same for the pin table with a
missing DEF, a cut PINS section and a pin without placement.

3 Results
=========

The figures are listed below, beside those of the earlier runs where they
exist.

=============================== ================== ====================
Figure                          Earlier run        Run 029
=============================== ================== ====================
Spine cells, synthesis          20,875 (025)       20,875
Top after ECO, setup SS / hold  +16.4 / +10.3 ps   +16.4 / +10.3 ps
                                (021 F)
Global route overflow           40 edges, 0 short  39 edges, 0 short
Router violations               0                  0
Flat func SS setup, FF hold     +13.4 / +10.3 ps   +13.4 / +10.3 ps
                                (022)
Chains 16 to 19                 1,714 and 1,715    1,657 each
                                (023, run E)
Slice clock pins, SS            172.8 to 173.6 ps  156.0 to 159.3 ps
                                (020, placement)   (extracted)
=============================== ================== ====================

The scan simulation passed on all 21 chains, each at the length of its
report::

    SCAN PASS
    scan_lengths: PASS, 21 chains

Record 023 measured its chains on the netlist of run 021 E, which was made
from the older top netlist. The present netlist has 1,657 flip-flops on
each core chain of the spine, and the integration notes give that length.

On extracted wires at SS the slices' registers arrive 292 to 306 ps after
the clock pin and the spine's 305 to 322 ps, so the slices' means are 14 to
17 ps before the spine's. The tree was balanced to 10 ps on placement
wires only. Setup and hold still pass flat, and sign-off's skew limit was
not run here.

4 Not run
=========

The sign-off command was not run, so the drop and power figures of the
integration notes are those of run 025. Metal fill, TT flat timing and
capture-mode timing were not run.
