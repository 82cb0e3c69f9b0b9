.. ============================================================================
.. 022-top-flat-timing.rst : flat timing of the top with its four slices
.. ============================================================================

==========================================
Run 022: Flat Timing Across the Hierarchy
==========================================

1 Design
========

Sign-off times the top with each slice as its Liberty view, and does not
judge flat timing. ``make flat-timing`` (``scripts/flat_timing.tcl`` and
``scripts/flat_summary.tcl``) therefore reads the top's routed netlist and
SPEF with the slice's routed netlist, links the hierarchy and reads the
slice's SPEF once for each instance by its path (``read_spef -path
u_sliceN``). Each mode (func, shift) is timed at each corner (SS, FF) in
a session of its own, with the project's SDC and SIGNOFF_MODE set, the
clock tree taken as built and the clocks propagated.

The check fails on a missing or empty input, on a driver with loads that
no SPEF annotates, and on negative setup or hold slack. Drivers without
loads (1,133 unused adder outputs, CON and SN) carry no parasitics and are
counted apart. ``make flat-timing-selftest`` runs it with the slice SPEF
missing and passes only when the session stops on that input and leaves
no summary; it did::

    Error: flat_timing.tcl, 26 flat_timing: missing or empty input .../selftest/missing.spef
    flat-timing-selftest: the script failed on a missing slice SPEF

2 Results
=========

The layout is run F of record 021, with the slice views of run 006 C.
Slack is in ps over all paths, inside the slices too.

=========== =========== =========== =========== =========== ============
Mode        Corner      Setup WNS   Setup TNS   Hold WNS    Unannotated
=========== =========== =========== =========== =========== ============
func        SS          +13.4       0           +31.9       0
func        FF          +172.3      0           +10.3       0
shift       SS          +80.9       0           +31.9       0
shift       FF          +192.2      0           +10.3       0
=========== =========== =========== =========== =========== ============

The worst setup paths at SS end in the ready map (``low_after_q``,
``bitmap_q``, ``group_after_q``, +23.5 ps and less margin inside). The
port budgets count from the mean clock arrival at the registers, which in
the flat design takes in the slices' registers too. That mean came 8 ps
later than the top's own in run A of record 021, so the top's repair aims
15 ps past zero.

3 Slice boundary
================

The worst path through each slice's pins is listed below (func mode).
Slices 0 and 1 stand as drawn, slices 2 and 3 are mirrored. The wake
path starts at a ``wake_vec`` register of the slice and ends at the ready
map's ``eligible_q`` at mid-spine. The request group takes the request and
credit pins.

========= =========== ============= ============ ============= ============
Slice     Orientation Wake setup SS Wake hold FF Request setup Request hold
                                                 SS            FF
========= =========== ============= ============ ============= ============
u_slice0  R0, north   +515.1        +54.4        +150.1        +61.6
u_slice1  R0, south   +101.5        +114.2       +211.3        +69.2
u_slice2  MY, north   +511.6        +53.8        +124.3        +61.2
u_slice3  MY, south   +93.7         +145.6       +253.7        +56.7
========= =========== ============= ============ ============= ============

The wake path of review finding 7 meets its period in both orientations.
A mirrored slice and its copy as drawn differ by 4 to 8 ps. The south
slices have about 410 ps less than the north ones; where the ready map's
registers were placed was not traced.

4 Not checked
=============

The run takes the slice's SPEF of each corner as written by the slice's
own flow; ASAP7 has one set of RC rules, so both are the same extraction.
Flat timing was not run on the layouts before run A, nor with the TT
views.
