.. ============================================================================
.. 039-grade-1200-layouts.rst : the seven layouts that closed the 1.2 GHz grade
.. ============================================================================

=============================================
Run 039: Layouts of the 1.2 GHz Grade
=============================================

1 Runs
======

Each layout is a slice and a top built by ``make slice-final slice-views
top-final GRADE=1200`` at 8 threads from the state of the tree at the
time, followed by ``make flat-timing GRADE=1200`` and, for layouts 1, 2
and 4, ``make slice-budget-measure GRADE=1200``. Layout 6 was built from
commit 5777734 and layout 7 from df432cd. The slice figures are the slice alone with extracted
wires in the layout mode (``make slice-timing``), the top's are the ECO's
own report in func mode, and the flat figures are func mode at SS (setup)
and FF (hold), in ps.

===== ================================ ======= ======= ======= ======= ==============================
Lay-  Change                           Slice   Top     Flat    Flat    Budget check
out                                    setup   setup   setup   hold
===== ================================ ======= ======= ======= ======= ==============================
1     estimate from run 038, wake and  +9.5    --      +5.4    +9.7    ``scan_out`` outside, ``req0``
      ``scan_out`` at their floors;                                    inside
      top margin 50 ps
2     budgets from layout 1            +5.8    --      +9.4    +4.8    ``scan_out`` outside +27.3,
                                                                       ``rst_n`` outside +0.1
3     budgets, worst of layouts 1      -12.4   --      --      --      not run: wake vector and
      and 2                                                            ``scan_out`` missed in the slice
4     slice ECO with SLVT swap and     -3.4    +16.0   +13.8   +9.3    ``evt1`` outside +5.0,
      sizing, wake floor 82.0%         (+1.6                           ``scan_in`` inside +25.1
                                       func)
5     slice pins held to their         +0.0    +14.4   +26.7   +10.1   ``req0`` inside +0.8
      budgets in the top's layout
      mode, ``scan_in`` -min 20 ps
6     slice inputs keep 25 ps in       +2.1    +32.1   +17.6   +9.8    every group passes
      hand in the slice's layout mode
7     release 1.0.1's slice outline,   +2.5    +15.7   +18.1   +8.2    every group passes
      core width fixed at 93.690 um
===== ================================ ======= ======= ======= ======= ==============================

The slice's layout-mode figure of layout 4 includes the ``scan_en`` paths
to the scan enables, which only that mode times at the functional period.
Layout 5's slice is layout 4's slice closed again with the ``scan_in``
``-min``, which the top's build rebuilt before placing the top.

2 Causes and fixes
==================

Layout 3 missed at the wake vector outputs (-12.4 ps) and ``scan_out``
(-7.5 ps). Every cell on those paths was already SLVT, and the wake
registers are clocked 23 ps after the reference register::

    150.0 ^ u_wake_vec.wake_vec[217]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
    222.2 v u_wake_vec.wake_vec[217]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
    257.5 ^ output387/Y (BUFx3_ASAP7_75t_SL)
    938.4 ^ u_bank0.mt_set[6]$_DFF_P_/CLK (reference, 126.7 + 833.3 - 27.0 + 5.4)
   -692.5   output external delay
    -12.3   slack (VIOLATED)

The ECO's swap found one cell to change. Its sizing pass, in func mode,
took the miss to -5.4 ps, and the wake vector's floor of 82.0%, the
grade's measured budget, closed the rest (layout 4).

Layout 4's top spent 57 ps more than layout 2 outside ``evt1`` and
44 ps more outside ``scan_out``, which a third measurement would have
turned into a ``scan_out`` budget that the slice cannot meet. From
layout 5 on, the top's layout mode holds each slice pin to its budget
(Timing Constraints, section 6.6). Layout 5's top met those ends (+8.1 ps
in layout mode, the new ends included).

``scan_in`` missed on the slice's side in flat timing by up to 25.1 ps in
layout 4, though the slice alone met it. Two hold buffers (62 ps at SS)
stood behind each ``scan_in`` pin, and flat timing reads an input later
than the slice does alone::

    791.8 ^ load_slew7831/Y (BUFx2_ASAP7_75t_R)     top
    835.1 ^ u_slice0/input219/Y (BUFx2_ASAP7_75t_R)
    871.2 ^ u_slice0/hold5982/Y (BUFx4_ASAP7_75t_R)
    896.9 ^ u_slice0/hold9840/Y (BUFx2_ASAP7_75t_R)
     22.6   library setup time (12.0 in the slice alone)

The earliest change at ``scan_in`` was 34.7 ps after the reference at FF,
so the grade's SDC sets ``-min 20`` there (layout 5), and the slice's
layout mode keeps 25 ps in hand on its inputs (layout 6), which closed
the last group, ``req0`` of slice 3.

Layouts 1 to 6 sized the slice's core from the grade's own netlist, whose
cell area with scan flip-flops was 3,455.2 um2 against release 1.0.1's
3,414.9 um2, so the slice came out 96.228 um wide instead of 95.85 um and
the top narrowed its spine to keep its die. Layout 7 gives the slice
release 1.0.1's core width, which takes its utilization from 56.0% to
56.2%.

3 Result
========

Layout 7 passes flat timing in both modes at SS and FF and keeps every
group of every slice inside its budget::

    flat_summary: PASS, 4 runs
    flat_budgets: PASS, 16 groups of 4 slices in 4 runs

=============== ========== ==========
Session         Setup WNS  Hold WNS
=============== ========== ==========
func, SS        +18.1      +13.7
func, FF        +149.6     +8.2
shift, SS       +83.3      +13.7
shift, FF       +183.7     +8.2
=============== ========== ==========

The clock step of the top aimed every slice pin at the spine's mean
arrival less the slice's tree, as in release 1.0.1. In layout 6 the
slices' registers came 9.5 ps before the spine's at SS on average; in
layout 7, 36.5 ps before them (run 043), with flat setup +18.1 ps against
+17.6 ps. The offset helps the slice output groups, which have the least
room, and is kept (the integration notes, section 5.1).

4 Not run
=========

Layout 3's top was built but not timed flat, because its slice missed.
The top's own figures of layouts 1 to 3 were not read.
The layouts' sign-off runs are in run 040.
