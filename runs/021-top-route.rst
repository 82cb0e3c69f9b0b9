.. ============================================================================
.. 021-top-route.rst : top from placement to GDS with the routed slice
.. ============================================================================

================================================
Run 021: Top from Placement to GDS
================================================

1 Design
========

The top netlist (SHA-256 9514fe9fedf6, synthesized from the RTL of commit
839f0a2) was placed,
given its clock tree (record 020), routed on M2 to M7 and finished in the
stock flow, with the slice's routed views (LEF b3a7edd243df, slow Liberty
46f7b4d94270, GDS 6146e93223ba, the views of run 006 C). The slice is
95.85 um wide, so the die stays 236.898 x 355.320 um and the spine is
43.038 um. Setup was repaired at SS and hold at SS and FF. An ECO stage
(``make top-eco``, ``flow/scripts/top_eco.tcl``) then repairs the routed
database on extracted wires in func mode, puts a buffer back on any port
that repair left bare, routes again the nets whose pins changed and fills
the rows. It repeats while setup or hold fails, three rounds at most.
``make top-final`` writes the DEF, netlist and SPEF and streams the GDS
with the four slices merged from the slice's GDS.

2 Stages
========

The stages of the final layout (run F below) are listed below, read with
``make top-timing`` in func mode: slack in ps, setup at SS and hold at FF,
area over the core with the four slices (66,873 um2 of it).

============= ========== ========= ========== ========== ===== ===========
Stage         Wires      WNS       TNS        Hold WNS   DRC   Area um2
============= ========== ========= ========== ========== ===== ===========
3_place       placement  -52.2     -309.6     +8.9       --    71,085
4_cts         placement  -4.0      -7.6       +9.6       --    71,274
5_1_grt       global     -4.3      -7.4       +10.1      --    72,087
6_final       extracted  -2.6      -2.6       +7.5       0     72,087
7_eco         extracted  +16.4     0          +10.3      0     72,131
============= ========== ========= ========== ========== ===== ===========

Placement is timed with ideal clocks. Global routing ended with 40 gcell
edges over their adjusted capacity and none short of tracks, and detailed
routing, before and after the ECO, with no violation. One ECO round was
enough. In shift mode the final layout has +80.9 ps of setup. The flow's
own constraints, which leave scan_en free, read -33.7 ps, all of it from
scan_en into the slices at the func period, a path that neither sign-off
mode times. The top's own cells take about 5,260 um2.

3 Trials
========

The layouts made on the way are listed below (6_final and 7_eco on
extracted wires, func mode, SS). Flat timing is that of record 022. Runs A
to E were made, by mistake, from the top netlist of run 002 (SHA-256
9f100cfd7459), which the top's results folder still held, and sign-off's
equivalence check showed it. Run F is the same flow on the netlist of the
present RTL.

===== ============================== ========= ========= ==============
Run   Change                         6_final   7_eco     Flat SS setup
===== ============================== ========= ========= ==============
A     slice views without wires,     -8.3      +5.6      +6.0
      slices on the branches
B     slice views with wires         -19.5     +12.8     +16.6
C     slice drivers on the hub       -8.2      -2.8      -7.0
D     C with an SLVT trunk           -33.8     -10.6     not run
E     D with the spine root delayed  -36.4     +3.9      +4.6
F     E on the present netlist       -2.6      +16.4     +13.4
===== ============================== ========= ========= ==============

In run A the slice's Liberty views had been written before its
extraction reached the timer, so they held no wire delay. The ECO of runs
A and B used a repair command of the router's own and was then rewritten
with OpenROAD's commands (repair_timing, incremental global route,
detailed route), which runs C to E use.

In the old netlist the wake handoff outputs came straight from the
search logic, and runs C and D ended on the scan outputs of the south
slices. Each runs
from the slice's last scan flip-flop (490 ps from the slice's clock pin
in its slow view) through about 350 um of buffered wire to its port on
the north edge, against the 40% budget that the SDC gives scan ports in
every mode::

    u_slice3/clk                      195.3
    u_slice3/scan_out[3] (dbu_slice)  490.2   685.4
    6 buffers to scan_out[15]         143.0   828.3
    required (355.5 ps outside)               825.5   slack -2.8

The slack of these paths follows the slices' clock against the spine's
mean. Run D made the trunk faster, which moved the spine as much as the
slices and left them later, and run E delays the spine root until the
slice pins meet their aim. Results moved by up to 25 ps between runs of
the same settings.

4 Not done or not checked
=========================

The runs used a copy of the slice's views taken at the time; the final
layout must be made again with ``make top-final`` whenever the slice's
views change. The scan outputs are timed in func mode only because the
SDC applies the scan budget in every mode. Metal fill was not added; the
rows are filled with filler and decap cells.
