.. ============================================================================
.. 044-revb-eco.rst : the revision B ECO stage on both grades' routed tops
.. ============================================================================

===================================================
Run 044: Revision B ECO on Both Grades' Routed Tops
===================================================

1 Method
========

Revision B adds the corrected-error record ``ECC_CORRECTED``, its
snapshot copy, the read at 0x01C, ``ID`` 0x4442_5502 and the wait-state
error (Multihull-DBU Implementation Plan, section 6). It is made on the
routed tops that make rebuilds from the frozen scripts, release 1.0.1's at
1.125 GHz and release 1.1's at 1.2 GHz, with the same scripts in both.

The added logic is one module, ``eco/revb/dbu_revb_delta.sv``, whose ports
are existing nets of the routed top: the QN pins of the registers that it
reads, the nets on the D pins of the 17 fabric registers whose next state
changes (``rdata_q`` bits 10 to 0 and 31, ``error_wait_q``,
``readyout_q``, ``resp_q``, ``write_q``, ``read_wait_q``), top ports
after their input buffers, and two clock-tree leaves. The module sits
between each changed register's old D logic and its D pin, so no existing
gate changes. ``eco/revb/connect.tcl`` names each net by its register or
port. Before any layout, the module was put into revision A's synthesized
netlist by a short script, and the equivalence checker proved the result
equal to revision B's synthesis in 2 s, and found a changed gate in it.

The delta is synthesized for the grade's period (157 cells, 24 of them
flip-flops). Built for area, its corrected-error record missed 1.2 GHz by
67.4 ps after layout, in the lowest-bank select and the set multiplexer.

The stage has three databases. ``8_1_revb_place`` reads the delta's
netlist, creates its cells under the register names of the patched
synthesis, joins the nets, turns the flip-flops into scan flip-flops and
stitches six into the tail of each of chains 16 to 19, and places every new
cell in a run of fillers near its pins, removing only those fillers.
``8_2_revb_route`` routes the nets of new and changed cells again and
repairs hold on the new endpoints alone, up to 10 ps. ``8_3_revb_fill``
fills what is left. The export, extraction and stream are the top's own.

2 Figures
=========

The stage's figures are listed below, slack in ps. The timing comes from
extracted sessions of the start and the result in each mode, made by the
stage's report with the frozen SDC.

=================================== ================ ================
Figure                              1.125 GHz        1.2 GHz
=================================== ================ ================
Cells added (gates / flip-flops)    133 / 24         133 / 24
Isolation and scan-hop buffers      37 / 3           56 / 6
Fillers added / removed             59 / 301         48 / 331
Cells added in all                  256              267
Start cells moved, resized          0, 0             0, 0
Nets routed again                   335              353
Other nets changed by the router    93               64
func setup at SS, start / ECO       +31.9 / +31.9    +15.7 / +15.6
shift setup at SS, start / ECO      +105.9 / +104.6  +83.3 / +80.9
Hold at FF, start / ECO             +10.2 / +10.2    +9.6 / +9.6
Worst new path, setup at SS         +65.7            +61.1
Worst new path, hold at FF          +10.9            +22.1
Chains 16 to 19 / chain 20          1,663 / 65       1,663 / 65
=================================== ================ ================

The worst new setup path runs from ``u_counters.ecc_single_q[0]`` through
the lowest-bank select and the set multiplexer to
``u_counters.corrected_set_q[3]``. The worst new hold path is a scan hop
into ``u_counters.snap_record_corrected_valid_q``. The sign-off's frozen
check counts 197 and 219 cells added, because it leaves fillers out, none
removed, resized or moved, and 439 and 423 nets routed again.

3 Faults met
============

* A first version cut a chain after a tail buffer that also fed functional
  logic, so the new flip-flops broke a functional net. Timing showed it,
  and the cut now goes only after the last repeater that serves the chain
  alone.
* Listing the removed fillers under the frozen table's exceptions failed
  the table, because the check does not count fillers as cells. The table
  has no exceptions.
* At 1.2 GHz three scan hops of more than 15 um broke the slew limit
  (0.408 ns at ``scan_tail_19`` against 0.32 ns). Such a hop now gets a
  buffer at its driver.

4 Not done
==========

The router changed 93 and 64 nets beyond the touched ones, clock nets
among them. Holding them (as special nets through a DEF round trip) was
not built. The isolation buffers follow a rule of thumb (more than three
new loads, or loads more than 15 um away) and are likely more than needed.
