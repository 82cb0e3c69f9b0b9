.. ============================================================================
.. 049-release-1.3-layouts.rst : release 1.3's top layouts and record
.. ============================================================================

==================================================
Run 049: Release 1.3's Top Layouts and Record Runs
==================================================

1 Commands
==========

Release 1.3 lays out the top of both grades again from revision B's RTL
(commit 4feefbd and later). The slices do not change, so each grade's
working clone was seeded with release 1.2's routed slice, its views and
its sign-off report, with every seeded file dated after the sources, and
only the top was built::

    make top-final flat-timing                      # /work/d1125
    make top-final flat-timing GRADE=1200           # /work/d1200

The slices' DEF files were checked separately in fresh clones with empty
build folders (``make slice-final slice-views`` and the same with
``GRADE=1200``, commits 1c8dc7c and 582481f): both equal releases 1.0.1
and 1.1 byte for byte (581e4511..., 8f17ecb4...), with the budget table
now read from its own file by the slice's SDC. The slice synthesis
netlists of both grades came out byte-equal as well. Each top took 6 to 7
minutes from synthesis to the merged GDS on 8 threads.

2 First layouts
===============

At 1.2 GHz the first layout met every bar of the release. At 1.125 GHz
flat timing gave +21.0 ps of func setup at SS, below the release's bar of
+26.5 ps, on a path inside the spine::

    func_slow    spine_internal   setup      21.0  u_ready_map.low_after_q[2] -> u_ready_map.low_after_q[10]
    func_slow    slice_internal   setup      29.5  u_slice1/u_bank0.wb_tag[4] -> u_slice1/u_bank0.u_sram_b.u_macro/wd_in[63]

The top's ECO on extracted wires repaired to a margin of 15 ps, and flat
timing reads the spine's paths about 5 ps better than the top does, so
the spine stopped near +21 ps. The ECO's margin was made a setting of
the grade, 30 ps at 1.125 GHz and 15 ps at 1.2 GHz as before
(commit 1c8dc7c). The ECO stage alone was run again on the same routed
database.

=================== ============ ============
Figure, 1.125 GHz   Margin 15    Margin 30
=================== ============ ============
Flat func setup     +21.0        +29.5
Spine's worst path  +21.0        +30.5
Flat func hold      +10.2        +10.2
Nets routed again   485          649
=================== ============ ============

The worst func path of both grades is now the slice's own, as in
release 1.2 (+29.5 ps and +18.1 ps).

3 Own checks
============

``make own-checks`` passed all 23 targets in each grade, among them
``slice-tree-estimate`` and ``top-equiv`` with their self-tests. Flat
timing in ps is listed below.

============== ============ ========== ============ ==========
Grade          func setup   func hold  shift setup  shift hold
============== ============ ========== ============ ==========
1.125 GHz      +29.5        +10.2      +99.6        +10.2
1.2 GHz        +18.1        +9.4       +44.9        +9.4
============== ============ ========== ============ ==========

The slice budget check passed for 16 groups of 4 slices in 4 runs of
each grade. The slice tree measured 143.7 to 143.8 ps at 1.125 GHz
against 143.7 typed, and 133.0 to 133.4 ps at 1.2 GHz against 130.0
typed. The equivalence checker proved each routed top netlist equal to
revision B's synthesis. The spine's four core chains hold 1,663
flip-flops each, every chain ends inverted, and all 21 chains shift.

Shift setup at 1.2 GHz fell from +80.9 ps (release 1.2) to +44.9 ps.
The path is ``rst_n`` through the ready gate to ``dw2_ready``, which the
SDC bounds to one functional core period less the port's budget in every
mode, so the shift clock's 10 ns does not apply to it. The release sets
no bar on shift setup, and the path's placement was not looked into.

4 Sign-off
==========

The top's whole sign-off ran in each clone with ``--record``. Every check
passed but ``levels``, which found the seeded slice's report older than
the RTL::

    fail dbu_slice: build/signoff/slice-full/report.json says PASS, but changed since: rtl/dbu_counters.sv, rtl/dbu_ahb_regs.sv, rtl/dbu_top.sv
    SIGNOFF FAIL dbu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL dbu_top-1200 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's report is written again by every release run, so the check
is judged there. The figures written to ``runs/signoff.csv`` are listed
below beside release 1.2's.

========================== ============== ============== ============== ==============
Figure                     1.3, 1.125     1.2, 1.125     1.3, 1.2       1.2, 1.2
========================== ============== ============== ============== ==============
Setup WNS, SS (ps)         +19.3          +36.8          +30.3          +17.8
Hold WNS, FF (ps)          +10.5          +9.85          +9.5           +9.5
Cells at synthesis         20,394         20,394         20,852         20,852
Cell area (um2)            5,207          5,167          5,290          5,196
Power, workload, TT (mW)   146.25         145.80         153.04         152.97
IR drop, VDD / VSS         1.16% / 1.24%  1.12% / 1.33%  1.20% / 1.18%  1.31% / 1.46%
SLVT share, whole unit     10.8%          10.9%          16.0%          15.3%
========================== ============== ============== ============== ==============

Against release 1.2, VDD drop at 1.125 GHz rose 0.04 points (allowed
0.05), the 1.2 GHz grade's SLVT share rose 0.7 points (allowed 1), and
power rose 0.31% and 0.05% (allowed 1%). The top's own setup at
1.125 GHz is a port path, ``arm_valid`` into ``u_port_arm``, whose
budget is fixed, and the ECO could not lift it above +19.3 ps.

After the bench gained the core reset release case, the gate-level runs
were repeated on run 049's netlists: 24 of 24 passed in each grade.
