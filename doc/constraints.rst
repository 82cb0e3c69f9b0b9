.. ============================================================================
.. constraints.rst : timing constraints of the slice and the top
.. ============================================================================

==========================================
Multihull-DBU Timing Constraints
==========================================

1 Design
========

Each level has one SDC file, ``constraints/dbu_top.sdc`` and
``constraints/dbu_slice.sdc``, in ps and fF, and both source the slice's
budget table, ``constraints/slice_budgets.tcl`` (section 6.4). Each SDC
reads the mode from ``SIGNOFF_MODE``. Sign-off runs it once as ``func``
and once as ``shift``, and synthesis reads it as ``func``. The layout flow
runs it without the variable, which gives the ``func`` clocks with
``scan_en`` and ``test_mode`` left free, so that the layout also repairs
hold on the shift paths. Sections of each file follow the clocks, then the
interfaces.

2 Clocks and modes
==================

The clocks are listed below. Clock names equal the port names.

======= ====== ============ ============ ============= ============
Clock   Port   func period  shift period Setup margin  Hold margin
======= ====== ============ ============ ============= ============
Core    clk    888.8 ps     10,000 ps    27 ps         8 ps
Fabric  hclk   2,500 ps     10,000 ps    75 ps         8 ps
======= ====== ============ ============ ============= ============

The two clocks are asynchronous. They are not put in clock groups, because
groups would remove the bound on the crossings. Every crossing is bounded
instead (section 7).

The modes are set by case analysis on two ports, as listed below.

======== ========= =========== ==========================================
Mode     scan_en   test_mode   Use
======== ========= =========== ==========================================
func     0         0           functional timing
shift    1         1           scan shift, reset synchronizer bypassed
layout   free      free        layout flow, func clocks
======== ========= =========== ==========================================

3 Drivers, loads and derates
============================

Every input, clocks included, is driven by a ``BUFx2_ASAP7_75t_R`` and
every output is loaded with 4 fF. The driver is the one the specification
names for a neighbouring block's port. The load is about 20 um of wire at
0.17 fF/um and one gate input of about 0.5 fF, which covers the short wire
from a top pin to the neighbour's port register.

The timing views are written without the driving cell at the clock port,
because the view writer is known to count it into every arc. The slice's
file leaves out only that one when the Tcl variable ``timing_view`` is 1,
so the slice's views keep the drivers of the data inputs and the loads.
The top's file skips every driving cell when ``skip_driving_cells`` is 1,
as its views are written.

Derates are 5% early and late on cells and nets. The SRAM
``fakeram_256x128`` has a typical view only, so its cells are derated by
10% instead. Its clock-to-output of 218 ps is then timed as 240 ps. At the
top the SRAMs sit inside the slice's views, and the top file applies the
SRAM derate only where the SRAM's library is loaded, as in flat timing.

4 Top port budgets
==================

The port budgets of the top are the specification's. They apply to inputs
and outputs alike, with a minimum of 0, and count from the mean clock
arrival at the registers once the clock tree is built. The file sources
the sign-off helper for that and must be read again after clock tree
synthesis with ``clock_tree_built`` set to 1.

=============== ================================================ ======= ==========
Ports           Interface                                        Clock   Budget
=============== ================================================ ======= ==========
``snp_*``       snoop                                            clk     320 ps
``arm_*``       arm/disarm and arm response                      clk     400 ps
``wake_*``      wake handoff                                     clk     355 ps
``dw*``         device writes                                    clk     485 ps
``ahb_*``       AHB-Lite                                         hclk    1,250 ps
``hresetn``     fabric reset, an AHB-Lite input                  hclk    1,250 ps
=============== ================================================ ======= ==========

The core reset ``rst_n`` is asserted asynchronously. It has an input delay
of 0 on ``clk`` and a maximum delay of 888.8 ps on all its paths, to the
two reset synchronizers and through the ready and valid gates to the
outputs. For an output that bound includes the output's own budget, so
``rst_n`` to ``dw0_ready`` has 403.8 ps inside the die. Its hold checks are
removed because it has no clock edge to hold against.

5 Scan and test ports
=====================

Each scan port is timed on the clock of its chain, with 40% of that
clock's period outside, in every mode. The tester's timing is not known,
and 40% leaves the larger part of the period to the wire between the pin
and the first or last flip-flop of the chain. In ``func`` mode the scan
inputs reach no data pin and the scan outputs carry a functional
flip-flop's value, so the same budget keeps them constrained without an
exception.

============================ ======= ============ ============
Ports                        Clock   func         shift
============================ ======= ============ ============
scan_in, scan_out [19:0]     clk     355.5 ps     4,000 ps
scan_in, scan_out [20]       hclk    1,000 ps     4,000 ps
scan_en, test_mode           clk     355.5 ps     4,000 ps
============================ ======= ============ ============

The slice's scan ports have budgets of their own, measured on the routed
top (section 6).

6 Slice port budgets
====================

6.1 Reference
-------------

Each port group of the slice has its own budget, measured on the routed
top. An input's budget is the time from the clock to the latest arrival
of its data at the slice pin. An output's budget is the time that the top
needs after the slice pin, from the pin to the spine's capturing register
with its setup and the clock skew between the two sides. The slice keeps
the rest of the period for its own part of the path.

Both times count from the clock's arrival at the slice's reference
register. The slice SDC sets its port delays with ``at_mean_arrival
clk`` of the sign-off helper. Once the clock tree is built, this gives
``-clock clk -reference_pin PIN``, where PIN is the clock pin of the
register whose arrival lies nearest the mean arrival of the slice's
registers at every corner. A port delay then counts from the late (for
``-max``) or early (for ``-min``) clock arrival at that pin, not from the
clock edge at the slice's ``clk`` port, so it takes in the top's tree up
to the slice and the slice's own tree. Before the tree, as in synthesis
and placement, the delay counts from the ideal clock edge.

The reference register is the one named by the slice's view SDC, which
is written with the final layout. In flat timing the same register is
found inside each instance, and every figure is taken against its arrival
there, which lies 315 to 333 ps after the clock edge at the top's ``clk``
port. With T the period, R the late arrival at the reference, A the
latest arrival at the pin and Q the earliest required time at the pin,
the parts of a path through a slice pin are as follows.

========= ================================ ===============================
Direction Outside part                     Inside part
========= ================================ ===============================
input     A - R                            T - (Q - A) - outside part
output    T - 27 ps + R - Q                T - (Q - A) - outside part
========= ================================ ===============================

The two parts add up to the period minus the slack through the pin. The
output's outside part leaves out the 27 ps setup uncertainty, which the
slice's own check applies to its part.

6.2 Measurement
---------------

``make slice-budgets`` times the routed top with the four routed slices
at SS in ``func``, ``shift`` and ``layout`` mode, in the same sessions
that flat timing runs (``scripts/flat_timing.tcl``, which sources
``scripts/slice_pin_times.tcl``), and ``scripts/flat_budgets.tcl`` prints
the worst outside part of each group over the four instances. It reads
the routed netlists and SPEF rather than the top's database with the
slice's view, because the reference register lies inside the slice,
which the view does not show, and because the check of section 6.5 then
reads exactly the figures that the budgets were derived from. A missing
input, a report line that does not parse or a group without pins stops
it.

The scan groups are measured in ``shift`` as well as in ``func``. In
``func`` and ``shift``, ``scan_en`` and ``test_mode`` are held by case
analysis, so the ``layout`` mode, which leaves them free, times
``scan_en``. ``test_mode`` reaches nothing inside the slice and has no
timed path. From release 1.4 the ``layout`` mode times only the hold of
``scan_en`` (section 7), and the ``scan_en`` budgets stand as measured
before.

6.3 Margin
----------

The top's repair works on the slack of a whole path and spends on its own
side whatever the slice's side leaves, so the spine's part of a group
moves between layouts. Between the top built on the slice closed at the
old estimate (layout A) and the top built on the slice closed at a first
derivation with 25 ps of margin (layout B), the outside part of a group
moved by -106 to +81 ps. The largest rises were 48.2 ps on an input group
(``req1``), 50.0 ps on ``scan_out`` and 80.8 ps on ``req1_credit``, whose
budget stays at its floor. Each figure is therefore the worst over both
layouts, and 50 ps is added to it. That covers one further swing of the
size seen on the inputs and ``scan_out``. The third layout, built on the
slice closed at these budgets, stayed inside every one of them, with
``wake_vec`` the closest at 50.1 ps below its budget (run 027). Inside
the slice, flat timing reads the slice's own SPEF for each instance, so
the wires there are the same at both levels, and the kit has one set of
RC rules for every corner.

The budget never falls below the floor that the sign-off configuration
gives the port, and is rounded up to 0.1 ps. In ``layout`` mode the
``func`` budgets apply.

The floors that differ between the grades stand in a sign-off file of
each grade, which the slice's configuration includes by the grade's
name, so that each grade is held to the figures of its own SDC. The
floors of both grades are listed below, in percent of the period.

=============== ============ ============== ==============
Ports           Side         1.125 GHz      1.2 GHz
=============== ============ ============== ==============
``wake_vec``    output       83.1           82.0
``scan_*``      input        0 to 40.0      2.5 to 40.0
``scan_*``      output       40.0           40.0
other inputs    input        40.0           40.0
other outputs   output       60.0           60.0
=============== ============ ============== ==============

A pair gives the latest that the SDC's ``-min`` delay may be and the
least that its ``-max`` delay may be. The 1.2 GHz grade lets ``scan_in``
hold the slice to a change up to 2.5% of the period after the clock
(section 6.6). The 1.125 GHz grade's budgets were made with the 83.1%
floor and its inputs could change at the clock until release 1.4, whose
SDC sets ``-min 20`` on ``scan_in`` in this grade too (section 6.6). The
grade's sign-off file still gives 0 as the latest ``-min`` at
``scan_in``.

6.4 Budgets
-----------

The measured figures of both grades stand in one Tcl file,
``constraints/slice_budgets.tcl``, with the margin, the earliest input
changes and the slice clock trees of section 6.7. The slice SDC and the top
SDC both source it. The slice takes its port delays from it, the top its
slice pin constraints in ``layout`` mode, and the flat check and the budget
measurement read their tables from it. Up to release 1.2 the tables stood
in the slice SDC, and the top SDC searched that file's text for the 1.2 GHz
table.

The groups of the 1.125 GHz grade, the outside parts measured in run 027
and the budgets derived from them in commit ba26076 are listed below, in
ps. A is the first layout, built from d2bd097, and B the second, whose
build the run record describes.

=============== ======= ====== ====== ====== ====== ======= ======= =========
Group           Dir.    A      B      Worst  Margin Budget  Inside  shift
=============== ======= ====== ====== ====== ====== ======= ======= =========
``req0_*``      in      499.1  498.2  499.1  50     549.1   339.7   4,000.0
``req1_*``      in      369.0  417.2  417.2  50     467.2   421.6   4,000.0
``cfg_*``       in      523.0  527.5  527.5  50     577.5   311.3   4,000.0
``rst_n``       in      572.5  489.5  572.5  50     622.5   266.3   4,000.0
``scan_in``     in      595.0  576.2  595.0  50     645.0   243.8   4,289.5
``scan_en``     in      517.8  540.4  540.4  50     590.4   298.4   4,000.0
``test_mode``   in      --     --     --     --     355.6   533.2   4,000.0
``req0_credit`` out     237.7  268.8  268.8  50     533.3   355.5   6,000.0
``req1_credit`` out     230.6  311.4  311.4  50     533.3   355.5   6,000.0
``rsp0_*``      out     401.0  447.8  447.8  50     533.3   355.5   6,000.0
``rsp1_*``      out     409.1  456.3  456.3  50     533.3   355.5   6,000.0
``evt0_*``      out     356.6  300.7  356.6  50     533.3   355.5   6,000.0
``evt1_*``      out     483.0  512.5  512.5  50     562.5   326.3   6,000.0
``init_done``   out     505.7  399.4  505.7  50     555.7   333.1   6,000.0
``wake_vec``    out     688.5  668.1  688.5  50     738.6   150.2   8,310.0
``scan_out``    out     644.7  694.7  694.7  50     744.7   144.1   4,389.2
=============== ======= ====== ====== ====== ====== ======= ======= =========

The ``scan_en`` figures are from ``layout`` mode and the shift figures of
the scan groups from ``shift``, where the top's scan ports take 4,000 ps
outside (section 5): 4,239.5 ps at ``scan_in`` and 4,339.2 ps at
``scan_out`` in the worse layout. Every ``-min`` delay stays at 0.

The inputs take 467 to 623 ps, well above the old 355.5 ps, because the
spine's request registers, the reset synchronizer and the configuration
register reach the slices through long buffered wires. Most
outputs need far less than their 533.3 ps floor, so the slice is held to
355.5 ps inside where the top would allow it up to about 300 ps more.
Lowering them needs the sign-off configuration's port entries changed
first.

6.5 Check in flat timing
------------------------

``make flat-timing`` runs ``scripts/flat_budgets.tcl`` on every mode and
corner. For every group of every instance it reports the worst outside
part against the budget and the worst inside part against the period
minus the budget, and fails if either side exceeds its own. It also gives
the earliest change at each input pin against the reference's early
arrival, as the ``-min`` side of the budget, but does not judge it. In
run 027 the earliest change came 33.9 ps after the reference at FF.
``make flat-budgets-selftest`` runs the check with a margin of -40 ps in
place of 50 ps, with a missing run and with a pin times file cut short,
and passes only when each of them fails.

The top's layout holds the slice pins to these budgets in both grades
(section 6.7). The check in flat timing stays the guard on the final
layout, and a failure there calls for the figures to be measured again.
Up to release 1.2 the 1.125 GHz top did not see the budgets, and this
check alone held it.

On release 1.3's tops (run 049) every group of every slice kept both
sides inside the budget in both modes and in both grades. The closest
figures are listed below, in ps of room left.

=========== ========================== ==========================
Grade       Outside the slice          Inside the slice
=========== ========================== ==========================
1.125 GHz   49.5, ``scan_out``         2.4, ``scan_in`` (u_slice1)
1.2 GHz     41.2, ``scan_out``         9.9, ``wake_vec`` (u_slice2)
=========== ========================== ==========================

Both are ``func`` mode at SS. The earliest change at a slice input came
at FF, 32.6 ps after the reference at 1.125 GHz (``scan_in``) and 33.9 ps
after it at 1.2 GHz (``req1``).

6.6 The 1.2 GHz grade
---------------------

The 1.2 GHz grade (``GRADE=1200``, 833.3 ps) has a table of its own,
``port_budgets_1200``, made by the method above on the grade's own routed
tops. The first slice of the grade was closed at an estimate, the outside
parts of release 1.0.1's top timed at 833.3 ps (run 038), with the wake
vector and ``scan_out`` at their floors. Layout T1 is the top built on that
slice, and layout T2 the top built on the slice closed at T1's figures. The
outside parts of both, their worst, and the budgets with the 50 ps margin
are listed below, in ps.

=============== ======= ====== ====== ====== ======= =======
Group           Dir.    T1     T2     Worst  Budget  Inside
=============== ======= ====== ====== ====== ======= =======
``req0_*``      in      504.4  452.9  504.4  554.4   278.9
``req1_*``      in      452.6  434.1  452.6  502.6   330.7
``cfg_*``       in      498.8  454.0  498.8  548.8   284.5
``rst_n``       in      437.5  487.6  487.6  537.6   295.7
``scan_in``     in      574.1  601.5  601.5  651.5   181.8
``scan_en``     in      504.9  513.5  513.5  563.5   269.8
``test_mode``   in      --     --     --     333.4   499.9
``req0_credit`` out     173.1  337.9  337.9  500.0   333.3
``req1_credit`` out     217.1  332.5  332.5  500.0   333.3
``rsp0_*``      out     308.3  301.6  308.3  500.0   333.3
``rsp1_*``      out     400.4  410.5  410.5  500.0   333.3
``evt0_*``      out     343.4  295.4  343.4  500.0   333.3
``evt1_*``      out     382.0  448.0  448.0  500.0   333.3
``init_done``   out     287.4  175.9  287.4  500.0   333.3
``wake_vec``    out     633.2  619.3  633.2  683.3   150.0
``scan_out``    out     564.3  641.6  641.6  691.6   141.7
=============== ======= ====== ====== ====== ======= =======

The shift budgets are 4,318.1 ps at ``scan_in`` and 4,358.3 ps at
``scan_out``. ``scan_en`` is measured in ``layout`` mode. The wake
vector's budget is its floor, 82.0% of the period. At 83.1%, the floor of
the 1.125 GHz grade, the third slice missed its wake vector outputs by
5.4 ps after its ECO, because the wake registers are clocked about 18 ps
after the reference register.

The fourth layout, built on the slice closed at these budgets, showed
why the top must see them. Its spine took 505.0 ps outside ``evt1`` and
685.3 ps outside ``scan_out``, 57 and 44 ps more than T2, because the
top's repair stops once a whole path meets its margin and so takes what
the slice leaves. Measuring again would have raised ``scan_out`` to
735.3 ps and left the slice 71 ps, less than its register and output
buffer need. Three measures close the grade instead.

* The top's SDC, in the grade's ``layout`` mode, holds every slice pin
  to its budget (section 6.7). Release 1.1 brought this in for this grade
  alone, with the slice's clock tree typed as 145 ps at SS from the
  slice's view. The own check of that figure gave 130.0 ps on release
  1.1's layouts, 15 ps below it, and so failed until release 1.3 typed
  the measured figure.
* Flat timing reads a slice input 15 to 25 ps later than the slice does
  alone, because no reconvergence credit is given over the top's tree and
  the top's wire brings a slower edge. The slice's ``layout`` mode
  therefore keeps 25 ps more in hand on every input group but
  ``scan_en`` and ``test_mode``. The sign-off modes use the budgets as
  listed.
* The hold buffers behind ``scan_in``, padded against a change at 0 ps,
  took the rest. In flat timing ``scan_in`` changed 34.7 ps or more after
  the reference at FF, so the grade's SDC sets ``-min 20`` on it, the
  sign-off configuration allows up to 2.5% of the period there, and the
  flat check fails where an input with such a figure changes earlier.
  From release 1.4 the 1.125 GHz grade sets the same 20 ps, because with
  the gated slice the hold buffers behind ``scan_in`` took the input to
  254.6 ps inside the slice against its 243.8 ps in flat timing.

From release 1.4 the slice's ``layout`` mode of this grade also keeps
10 ps in hand on every output group. Flat timing of the first top with the
gated slice read ``scan_out`` 145.6 ps inside the slice against its
budget of 141.7 ps, about 4 ps later than the slice alone. The sign-off
modes use the budgets as listed.

The sixth layout (commit 5777734) kept every group of every slice inside
its budget in both modes at SS and FF, and so did the seventh (commit
df432cd), which holds the slice to release 1.0.1's outline (run 039).
Release 1.3's top of the grade (run 049), laid out on the same slice with
the measured tree, kept them as well (section 6.5).

6.7 Slice pins in the top's layout
----------------------------------

The top's repair stops once a whole path meets its margin, so across a
slice pin it takes whatever the slice leaves (section 6.6). The top's SDC
therefore holds every slice pin to the outside part of its budget in
``layout`` mode, in both grades since release 1.3. The sign-off modes
leave the slice pins to the slice's views.

For every group but ``scan_en`` and ``test_mode``, the SDC takes the
grade's table from the budget file and computes the budget B as the slice
SDC does, from the ``func`` figure, the 50 ps margin and the floor. With T
the period and S the typed slice clock tree, the two sides are set as
listed below, both from the late clock arrival at the slice's ``clk``
pin. S stands for the rest of the way to the slice's reference register.

=========== ================= =========================== =====================
Slice pin   Constraint        Value                       Meaning
=========== ================= =========================== =====================
output      input delay       S + T - 27 ps - B           latest time that the
                                                          slice may deliver
input       output delay      T - 27 ps - S - B           latest time that the
                                                          slice may receive
=========== ================= =========================== =====================

The top's repair then keeps its side of every pin within the budget, which
is the measured outside part plus the 50 ps margin.

S is the slice's clock tree at SS with the SDC's derates, from the late
arrival at the slice's ``clk`` pin to the late arrival at its reference
register, as measured on the grade's routed top. Release 1.4's gated slice
has a deeper tree. Release 1.4.1's slices, with the new M5 pairs, measured
197.7 ps at 1.125 GHz and 194.7 ps at 1.2 GHz in run 056's trial B, and
the budget file holds those figures; on release 1.4.1's layouts they
measure 195.9 and 194.9 ps (run 057). Release 1.4 typed 185.3 ps for the
1.125 GHz grade and 175.0 ps for the 1.2 GHz grade. On the first routed tops with
the gated slice the tree measured 185.9 ps at 1.125 GHz and 200.3 ps at
1.2 GHz. The 1.2 GHz figure is the one measured on the top laid out
again without setup from ``scan_en`` and ``test_mode`` in the layout mode
(section 7). Release 1.3 typed 143.7 and 130.0 ps. Up to release 1.2 the 1.2 GHz grade typed 145.0 ps,
read from the slice's timing view, whose ``max_clock_tree_path`` is the
latest sink's insertion delay and not the reference register's.

From release 1.4 the top's clock script also aims each slice clock pin by
S, in place of the view's insertion, which lies 10 to 20 ps above the
gated slice's mean register arrival. The slices' registers then come level
with the spine's (Multihull-DBU Integration Notes, section 5.3).

``make slice-tree-estimate`` measures the tree on the final layouts of
either grade and fails when any slice lies more than 5 ps from the typed
figure (Multihull-DBU Verification Plan, section 7.1). Its figures on
release 1.4's layouts are those of run records 054 and 055. Its figures on
release 1.3's layouts (run 049) are listed below, in ps.

=========== ======= ================ ================ ================ ========
Grade       Typed   Slew at pin      Measured tree    Difference       Verdict
=========== ======= ================ ================ ================ ========
1.125 GHz   143.7   17.2 to 17.6     143.7 to 143.8   0.0 to +0.1      pass
1.2 GHz     130.0   32.0 to 33.7     133.0 to 133.4   +3.0 to +3.4     pass
=========== ======= ================ ================ ================ ========

The 1.125 GHz figure is met to 0.1 ps. At 1.2 GHz the tree came out 3 ps
longer than the 130.0 ps measured on release 1.1's layouts, where the
slice pins saw a slew of 18.5 to 19.1 ps. In run 049 the top's clock
script put one delay buffer in front of each slice pin of that grade
(Multihull-DBU Integration Notes, section 5.2), which brings the slower
edge.

7 Exceptions
============

Every exception of the two files is listed below with its reason. None
covers a whole clock or a whole port group.

==================================================== ============================================== =============
Exception                                            Reason                                         Mode
==================================================== ============================================== =============
max delay 888.8 ps from ``rst_n``                    asynchronous assertion, bounded to one period  all
no hold from ``rst_n``                               no clock edge to hold against                  all
max delay 888.8 ps, ``hclk`` to first stages of      two-stage synchronizers settle within two      all
the ``clk`` synchronizers, and the reverse           periods
no hold on the same paths                            the other clock has no hold relation           all
max delay 888.8 ps from the snapshot registers       read only while ``SNAP_BUSY`` is 0, after the  all
(``u_counters.snap_*``) to ``hclk``                  acknowledge has passed its synchronizer
no hold on the same paths                            held still while read                          all
max delay 888.8 ps from the injection setting        read only after its request has passed its     all
(``u_ahb_regs.inj_setting_q``) to ``clk``            synchronizer
no hold on the same paths                            held still while read                          all
false path from ``scan_en`` and ``test_mode`` to     static while the clocks run, timed on ``clk``  layout
``hclk``
no setup from ``scan_en`` and ``test_mode``          held by case analysis in both sign-off modes,  layout
                                                     static in every run (power check
                                                     ``scan_enable_static``)
==================================================== ============================================== =============

From release 1.4 the ``layout`` mode of both levels times no setup from
``scan_en`` and ``test_mode``. The mode leaves them free only so that the
layout repairs hold on the scan paths, and neither sign-off mode lets them
change. Their setup at the functional period would only draw repair away
from the functional paths. In the slice, a clock gate is clocked one gate
delay ahead of its flip-flops, and the path from ``scan_en`` to the gates'
test enables failed by up to 13.5 ps at 1.125 GHz and 38 ps at 1.2 GHz. At
the top of the 1.2 GHz grade the paths into the slices' ``scan_en`` pins
failed by 260 to 290 ps, led the repair, and the top came out at -41 ps in
flat timing. Hold from both ports stays timed. The power check
``scan_enable_static`` asserts that ``scan_en`` does not change from the
end of reset to the end of every bench run (Multihull-DBU Verification
Plan, section 9).

No exception covers a clock gate's enable. The gate cell's setup and hold
at its enable pin are timed against the gate's clock like a register's,
in the layout mode and by sign-off in both ``func`` and ``shift``. In
``shift`` the gate passes the clock with its test enable held at 1, so the
gated flip-flops stay timed as well.

The first stage of a synchronizer is found as the data pin of a register
named ``meta_q`` that the capturing clock reaches. The bound names the
launching clock, so the stage's own reset path stays timed on its clock.
The longest maximum delay is 888.8 ps, which is the specification's limit.
