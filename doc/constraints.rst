.. ============================================================================
.. constraints.rst : timing constraints of the slice and the top
.. ============================================================================

==========================================
Multihull-DBU Timing Constraints
==========================================

1 Design
========

Each level has one SDC file, ``constraints/dbu_top.sdc`` and
``constraints/dbu_slice.sdc``, in ps and fF. The file reads the mode from
``SIGNOFF_MODE``. Sign-off runs it once as ``func`` and once as ``shift``,
and synthesis reads it as ``func``. The layout flow runs it without the
variable, which gives the ``func`` clocks with ``scan_en`` and
``test_mode`` left free, so that the layout also repairs hold on the shift
paths. Sections of each file follow the clocks, then the interfaces.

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

The driving cells stand in a block that is skipped when the Tcl variable
``skip_driving_cells`` is 1. The partition's timing views are written that
way, because a driving cell at the clock port would be counted into every
arc of the view.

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

The slice's four chains take the same 40% of ``clk``.

6 Slice port budgets
====================

Every slice port but ``wake_vec`` is a wire of 30 to 100 um between a
register in the spine and a register in the slice. At 0.032 kohm and
0.17 fF per um, 100 um of wire adds about 30 ps, and with its driver the
crossing takes 60 to 80 ps. The rest of the period is split by the logic
on each side, as listed below.

=============== ======================================== ============ ==========
Ports           Spine side                               Outside      Inside
=============== ======================================== ============ ==========
inputs          launch register and wire                 355.5 ps     533.3 ps
outputs         wire and the spine's logic               533.3 ps     355.5 ps
``wake_vec``    wire of 95 um and the four-input OR      738.8 ps     150.0 ps
=============== ======================================== ============ ==========

An input's spine side is only its launch register, so it takes 40% of the
period, and the slice keeps 60% for the fan-out of a request's valid bit
to its input FIFO. An output is read by logic in the spine (credit counter,
response order, event counters), so the spine side takes 60%. ``wake_vec``
feeds the OR in front of the ready bitmap at mid-spine without a register,
which leaves the slice 150 ps from its clock to the pin.

The slice's ``rst_n`` comes from the top's reset synchronizer and is timed
as a normal input. ``scan_en`` and ``test_mode`` take the input budget in
``layout`` mode and are held by case analysis in the sign-off modes.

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
==================================================== ============================================== =============

The first stage of a synchronizer is found as the data pin of a register
named ``meta_q`` that the capturing clock reaches. The bound names the
launching clock, so the stage's own reset path stays timed on its clock.
The longest maximum delay is 888.8 ps, which is the specification's limit.
