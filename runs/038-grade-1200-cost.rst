.. ============================================================================
.. 038-grade-1200-cost.rst : release 1.0.1's layouts timed at 833.3 ps
.. ============================================================================

=====================================================
Run 038: Cost of the 1.2 GHz Grade on Release 1.0.1
=====================================================

1 Run
=====

Release 1.0.1's routed databases (slice DEF 581e4511..., top DEF
307ce2d8..., commit 7f292ac) were timed flat across the hierarchy with the
core clock at 833.3 ps, before any layout of the grade. The sessions are
those of ``make flat-timing`` with ``GRADE=1200``, which selects the
grade's period and crossing bound in both SDC files, pointed at the
release's build folder::

    make flat-timing GRADE=1200 BUILD=build FLAT_DIR=build/g1200/cost/flat \
        -o build/dbu_top/final/dbu_top.spef \
        -o build/dbu_slice/views/dbu_slice_SS.lib -o build/dbu_slice/views/dbu_slice_FF.lib

The ``-o`` options keep make from writing new slice views into the
release's folder. ``scripts/flat_failing.tcl``, sourced by every flat
session from this run on, counts each failing endpoint once, by its worst
path, under the class of its start and end and under a cause (start and
end names with bit indices and the slice instance taken out).

2 Result
========

The figures of the four sessions are listed below (ps).

============ ============ ============ ============ ============
Session      Setup WNS    Setup TNS    Hold WNS     Hold TNS
============ ============ ============ ============ ============
func, SS     -26.0        -1,504.8     +20.4        0.0
func, FF     +137.1       0.0          +9.3         0.0
shift, SS    +50.4        0.0          +20.4        0.0
shift, FF    +176.7       0.0          +9.3         0.0
============ ============ ============ ============ ============

Hold does not depend on the period and stays as release 1.0.1 left it.
Only func at SS fails, at 146 endpoints. They fall into the classes below.

================== ========= ========= ==========================================
Class              Failing   Worst     Worst path
================== ========= ========= ==========================================
inside a slice     132       -26.0     ``u_bank0.wb_tag[4]`` to ``u_sram_b`` ``wd_in[63]``
inside the spine   11        -10.2     ``u_ready_map.low_after_q[12]`` to ``bitmap_q[80]``
register to port   3         -9.0      ``u_port_arm.ready_q`` to ``arm_ready``
spine to slice     0         +69.9     ``u_arb.req_tag_q[11]`` to a slice request FIFO
slice to spine     0         +31.9     ``wake_vec[249]`` to ``u_ready_map.bitmap_q[249]``
port to register   0         +5.0      ``dw0_valid`` to ``u_port_dw.skid_data_q[8]``
================== ========= ========= ==========================================

The causes inside a slice are the bank's write-back and SRAM paths. The
worst ones are listed below with their endpoints (four slices each).

========= ========= ==============================================================
Worst     Ends      Cause
========= ========= ==============================================================
-26.0     4         ``u_bank0.wb_tag`` to ``u_sram_b`` write data (ECC encoder)
-24.0     4         ``u_bank0.mt_tag`` to ``wb_write_b``
-21.1     8         ``u_bank1.u_sram_b`` read data to ``wb_status``
-20.3     4         ``u_bank0.sweep_count`` to ``u_sram_b`` write data
-17.5     4         ``u_bank0.mt_tag`` to ``wb_write_a``
-15.4     8         ``u_bank0.u_sram_b`` read data to ``wb_write_slot``
-12.0     16        ``u_bank1.u_sram_b`` read data to ``wb_write_slot``
-10.5     4         ``u_bank0.u_sram_b`` read data to ``wb_insert``
========= ========= ==============================================================

3 Causes
========

The worst slice path runs from the write-back tag through the tag compare
and the ECC encoder's XOR tree to the SRAM's write data. Three hold
buffers (``hold6428``, ``hold7720``, ``hold8050``, 98 ps together) stand
on it, because the same nets also reach SRAM inputs that need 50 ps of
hold, and most of its cells are RVT or LVT::

    314.6 ^ u_slice1/u_bank0.wb_tag[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    428.3 v u_slice1/hold6428/Y (BUFx2_ASAP7_75t_R)
    620.9 ^ u_slice1/hold8050/Y (BUFx4_ASAP7_75t_R)
   1112.4 v u_slice1/_26498_/Y (XOR2x2_ASAP7_75t_R)
   1087.1   data required time (SRAM clock 303.8, setup 50.0)
    -26.0   slack (VIOLATED)

The SRAM read paths to the write-back registers miss by up to 21 ps for
the same reason: the slice was repaired against 888.8 ps and kept
15 ps in hand, so nothing was swapped to SLVT beyond that.

The wake vector passes the slice boundary with +31.9 ps. Its slice part
is 93 ps, and 500 ps of its spine part is a chain of nine BUFx2 cells,
RVT and LVT, put in by slew repair along the spine::

    407.0 v u_slice1/output422/Y (BUFx3_ASAP7_75t_SL)
    469.6 v rebuffer1977/Y (BUFx2_ASAP7_75t_R)
    925.2 v load_slew9118/Y (BUFx2_ASAP7_75t_R)
   1004.9 v _27896_/Y (OR5x1_ASAP7_75t_R)
     31.9   slack (MET)

On this path the wake register (313.9 ps) and the bitmap register
(298.9 ps, with 16.3 ps of reconvergence credit) are clocked within 2 ps
of each other, because the wake registers are among the slice's latest
sinks. On average the slices' sinks stand 33.8 ps before the spine's
(290.6 against 324.4 ps at SS, own clock check of release 1.0.1).

4 Outside parts at 833.3 ps
===========================

``make slice-budget-measure`` on the same databases, with the grade's
period, gives each slice port group's outside part (Timing Constraints,
section 6.1). They are the estimate on which the grade's first slice is
closed. With the 50 ps margin added, the wake vector (695.8 ps) and
``scan_out`` (703.1 ps) would leave the slice about 60 and 53 ps for its
path from the register to the pin, which needs about 90 ps, so those two
groups start at their floors. The other groups moved by -190 to +189 ps
from release 1.0.1's figures, which shows how far an outside part follows
what the top's repair left on its side.

=========== ====== ========== ===========
Group       Dir    888.8 ps   833.3 ps
=========== ====== ========== ===========
req0        in     499.1      528.5
req1        in     417.2      428.2
cfg         in     527.5      453.0
rst_n       in     572.5      520.3
scan_in     in     595.0      588.7
scan_en     in     540.4      497.1
req0_credit out    268.8      457.5
req1_credit out    311.4      255.6
rsp0        out    447.8      329.8
rsp1        out    456.3      403.3
evt0        out    356.6      372.9
evt1        out    512.5      538.3
init_done   out    505.7      315.2
wake_vec    out    688.5      695.8
scan_out    out    694.7      703.1
=========== ====== ========== ===========

The 888.8 ps figures are the worst over two tops (run 027) and the
833.3 ps figures come from one, release 1.0.1's.

5 Plan
======

* Slice: repair against 833.3 ps, which swaps the write-back and SRAM
  paths to SLVT, and close the port groups at the estimate above.
* Spine and ports: repair the top against 833.3 ps with 50 ps in hand,
  so that the spine's side of the slice pins shrinks with the rest.
* Clock offset: keep the slices early on average, because the class it
  helps (slice to spine, +31.9 ps) is the tighter of the two that cross
  the boundary (spine to slice has +69.9 ps). Moving the slices 33.8 ps
  later would take about that much from the wake vector's paths.
* Budgets: measure the outside parts again on the grade's routed top and
  close the slice against them.

6 Not run
=========

Only the SS and FF corners were timed. The failing-endpoint lists were
made for func at SS, the only session that fails.
