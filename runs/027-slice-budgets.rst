.. ============================================================================
.. 027-slice-budgets.rst : slice port budgets derived from the routed top
.. ============================================================================

===============================================
Run 027: Slice Port Budgets from the Routed Top
===============================================

1 Cause
=======

The slice had been closed against 40% of the period outside on every
input (355.5 ps), 60% on every output (533.3 ps) and 738.8 ps on
``wake_vec``. Flat timing of the routed top (layout A, built from
d2bd097, whose flat timing matched run 024 to 0.1 ps) measured the spine's side of each
group against the slice's reference register (Timing Constraints,
section 6). Every input group with a timed path took more than its
355.5 ps, up to 595.0 ps on ``scan_in``, and ``scan_out`` took 644.7 ps
in func and 4,289.2 ps in shift, against 355.5 ps and 4,000 ps. The paths
met only because the slice's side was shorter than the budget left it.

2 Fix
=====

``constraints/dbu_slice.sdc`` now gives each group its own budget: the
worst outside part over the four instances in two routed tops, plus a
margin of 50 ps, never below the sign-off configuration's floor. The
second top (layout B) was built on a slice closed at a first derivation
from layout A alone with 25 ps of margin. That working state was not
committed; only its measured figures are used. Between A and B the spine
side of ``req1`` rose by 48.2 ps and of ``scan_out`` by 50.0 ps, and the
flat check failed on both, which set the margin::

    flat_budgets: FAIL func_slow u_slice3 req1 outside 417.2 ps over its budget 394.0 ps at u_slice3/req1_tag[12]
    flat_budgets: FAIL func_slow u_slice3 scan_out outside 694.7 ps over its budget 669.7 ps at u_slice3/scan_out[1]

The slice was then rebuilt from ba26076 and met the new budgets with its
flow settings unchanged. The top was rebuilt on the new slice views
(layout C). Its clock repair had to delay each slice pin by one buffer,
which stopped on the pin's dont_touch net until 39f4f4f released it for
the insertion.

3 Budgets
=========

The outside parts at SS in func mode (``scan_en`` in layout mode) and the
budgets are listed below, in ps.

=============== ====== ====== ====== ======= ======= ===================
Group           A      B      C      Old     New     New, shift
=============== ====== ====== ====== ======= ======= ===================
``req0_*``      499.1  498.2  488.2  355.5   549.1   4,000.0
``req1_*``      369.0  417.2  391.1  355.5   467.2   4,000.0
``cfg_*``       523.0  527.5  426.1  355.5   577.5   4,000.0
``rst_n``       572.5  489.5  526.1  355.5   622.5   4,000.0
``scan_in``     595.0  576.2  581.2  355.5   645.0   4,289.5
``scan_en``     517.8  540.4  515.5  355.5   590.4   4,000.0
``test_mode``   --     --     --     355.5   355.6   4,000.0
``req0_credit`` 237.7  268.8  350.7  533.3   533.3   6,000.0
``req1_credit`` 230.6  311.4  406.9  533.3   533.3   6,000.0
``rsp0_*``      401.0  447.8  327.7  533.3   533.3   6,000.0
``rsp1_*``      409.1  456.3  366.4  533.3   533.3   6,000.0
``evt0_*``      356.6  300.7  347.7  533.3   533.3   6,000.0
``evt1_*``      483.0  512.5  492.0  533.3   562.5   6,000.0
``init_done``   505.7  399.4  341.8  533.3   555.7   6,000.0
``wake_vec``    688.5  668.1  688.5  738.8   738.6   8,310.0
``scan_out``    644.7  694.7  692.5  355.5   744.7   4,389.2
=============== ====== ====== ====== ======= ======= ===================

In shift mode ``scan_in`` took 4,239.5, 4,220.7 and 4,225.7 ps and
``scan_out`` 4,289.2, 4,339.2 and 4,336.9 ps in A, B and C.
``test_mode`` reaches nothing inside the slice. ``req1_credit`` rose by
95.5 ps from B to C, still 126 ps below its floor.

4 Slice
=======

``signoff run signoff/dbu_slice.toml --only timing -j 4 --out
build/signoff/slice-timing`` on the slice of ba26076 passed every timing
check (parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc). Slack is in ps; the old figures are those of run 024,
whose timing was not run again here.

=============== ============== ============== ============== ==============
Mode, corner    Setup, run 024 Setup, 027     Hold, run 024  Hold, 027
=============== ============== ============== ============== ==============
func SS         --             +19.5          --             +28.3
func FF         --             +56.1          --             +9.9
shift SS        --             +1,559.3       --             +28.3
shift FF        --             +1,595.9       --             +9.9
worst           +39.7          +19.5          +18.6          +9.9
=============== ============== ============== ============== ==============

The worst setup path runs from ``u_wake_vec.wake_vec[158]`` to its pin
against the 738.6 ps budget, and the worst hold path is a scan step
inside ``u_wake_vec``.

5 Flat timing
=============

``make flat-timing`` on layout C passed, and its
budget check passed on 16 groups of 4 slices in all four runs::

    flat_summary: PASS, 4 runs
    flat_budgets: PASS, 16 groups of 4 slices in 4 runs

=========== ============== ============== ============== ==============
Run         Setup WNS, A   Setup WNS, C   Hold WNS, A    Hold WNS, C
=========== ============== ============== ============== ==============
func SS     +13.4          +29.5          +31.9          +19.0
func FF     +172.3         +194.0         +10.3          +9.9
shift SS    +80.9          +94.5          +31.9          +19.0
shift FF    +192.2         +208.3         +10.3          +9.9
=========== ============== ============== ============== ==============

The worst path of each class in layout C is listed below, setup at SS and
hold at FF, in ps. Func and shift share every hold figure.

================= ========== =========== ========== ===============================================================
Class             func setup shift setup hold       Worst func path
================= ========== =========== ========== ===============================================================
inside a slice    +29.5      +9,140.7    +10.2      ``u_slice1/u_bank0.wb_tag[4]`` to its SRAM's ``wd_in[63]``
spine to slice    +157.7     +9,268.9    +60.6      ``core_rst_n_q`` to ``u_slice3/reset_n_pin``
slice to spine    +94.3      +9,205.5    +49.6      ``u_slice3`` ``wake_vec[38]`` to ``u_ready_map.eligible_q[38]``
inside the spine  +40.7      +521.2      +9.9       ``u_ready_map.eligible_q[132]`` to ``bitmap_q[247]``
port to register  +65.9      +230.8      +19.5      ``dw0_valid`` to ``gen_dw[0].u_port_dw.main_data_q[21]``
================= ========== =========== ========== ===============================================================

Every outside part of layout C lay 50.1 ps or more below its budget
(``wake_vec``), and every inside part 14.1 ps or more below the period
minus the budget (``scan_in`` of ``u_slice1``). The earliest change at
an input pin came 33.9 ps after the reference at FF. The class table comes
from a second flat run on the same layout, after 18bd0c1 took the
slices' own cells out of the spine's class. ``make flat-budgets-selftest`` failed the check on every
bad input and passed; ``make flat-timing-selftest`` passed.

6 Not checked
=============

The whole sign-off of either level was not run, nor the scan shift
simulation. The old slice's timing was not run again, so its column is
that of run 024. Layout B was built from an uncommitted state and is not
kept. The top's flow does not see the slice budgets, so a later top can
move its side by more than the margin; the flat check is then the guard.
The outputs other than ``evt1``, ``init_done`` and ``scan_out`` stay at
the 60% floor of the sign-off configuration, although the top would leave
the slice more time. The ``-min`` side of the budgets is reported but not
checked. Timed alone in layout mode at FF with its extracted wires, the
slice of ba26076 shows -1.2 ps of hold from ``scan_in[3]`` to the scan
input of ``u_spill.entry_tag[625]``, whose clock arrives 12.4 ps after
the reference register's while the input's ``-min`` delay of 0 counts
from the reference. Sign-off's func and shift modes meet hold by 9.9 ps,
and in the top that input changes 34.0 ps or more after the reference.
