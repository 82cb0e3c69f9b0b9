.. ============================================================================
.. 056-layout-trials.rst : layout trials against the drop and offset misses
.. ============================================================================

=========================================================
Run 056: Layout Trials Against the Drop and Offset Misses
=========================================================

1 Purpose and method
====================

Release 1.4's layouts (runs 054 and 055) miss two bars: the static IR
drop of the 1.125 GHz slice's VDD (0.545% against release 1.3's 0.511%)
and of the 1.2 GHz top's VDD (1.221% against 1.205%), and the slices are
clocked 16.7 ps (1.125 GHz) and 14.5 ps (1.2 GHz) ahead of the spine,
where the plan asks for 10 ps. The trials below looked for the causes in
the release layouts and tried to remove them. Each trial was built from
a clean clone of its commit on a branch that was not landed, with the
release's thread counts, to GDS at both levels, and judged by sign-off
runs with ``--only`` (slack, clocks, ir, power) and by the own checks
``flat-timing`` (with the slice budget check), ``clock-tree`` and
``slice-tree-estimate``. Trial B's changes are kept as
``runs/056-layout-trials.patch`` against commit 832e7d0.

2 Causes
========

Slice drop. The worst VDD point of the 1.125 GHz slice was the clock root
buffer ``clkbuf_0_clk`` (BUFx12, 23.6 uW) at x = 92.8 um, by the clock
pin on the east edge. The slice's M5 pairs (VSS, then VDD 0.192 um
further) start 0.3 um inside the 92.286 um core at a 5.4 um pitch, so the
last VDD strap (centre 93.372 um) would have reached past the core and was
left off: the last VSS strap stands at 93.18 um and the last VDD strap at
87.972 um. The rails of the east 5.4 um were fed with VDD from the west
only, through the M2 to M5 via stack at 87.972 um. A second, smaller
cause shows once that is mended: the rows beside an SRAM begin 2 um from
its edge, and the regular pair nearest each such row end lies over the
SRAM, where no rail meets it, so the first 3 to 4 um of those rows are
fed from one side. A clock leaf buffer there then had the worst drop.

Top drop. The worst VDD point of the 1.2 GHz top is the slice clock
driver ``clock_u_slice1_buffer`` (BUFx24) at the west end of a spine row,
2.05 um from the slice, where again the nearest regular M5 pair lies over
the slice.

Offset. The top's clock script aims the slice clock pins 10 ps late
(``TOP_CLOCK_SLICE_LATE``), because the routed slices come out about
10 ps earlier than the tree builder's estimate. When the spine's root is
delayed by a buffer, the script computed the aim again without those
10 ps, so in the 1.125 GHz release layout the pins stood 5.6 ps early
against an aim that was already 10 ps too early, and the slices came out
16.7 ps ahead. The script's 10 ps tolerance and the delay step of one
BUFx2 (about 22 ps at the pin) also leave the pins anywhere in a 20 ps
window.

3 Trials
========

============ ======================================================================
Trial        Changes against commit 832e7d0
============ ======================================================================
A            Slice M5 pairs start 0.15 um inside the core, so the last VDD strap
             fits; the top keeps the 10 ps late aim after delaying the root.
B            A, and an M5 pair just inside each slice row end that faces an SRAM
             (x = 19.948, 41.460 and 62.672 um) and each spine row end that
             faces a slice (x = 99.132 and 137.576 um); the slice trees typed
             again as measured (197.7 and 194.7 ps); slice pins held within
             3 ps of their aim; the top ECO repairs again while setup misses its
             margin.
C            The top's changes of B alone, on release 1.4's slices.
D            B, and the 1.2 GHz slice budget of ``scan_in`` measured again
             from B's top (outside 564.7 ps, was 601.5).
============ ======================================================================

4 Results
=========

Slack is flat timing at SS (setup) and FF (hold) in func mode, in ps;
the offset is the slices' mean register arrival at SS less the spine's,
so that a positive figure has the slices later. Bars: flat func setup
+26.5 / +15.1, hold +8.2 / +6.0, drop no higher than 0.511% (slice) and
1.155% / 1.205% (top VDD), offset within 10 ps.

==================== =============== =============== =============== ===============
Figure               Release 1.4     A               B               C
==================== =============== =============== =============== ===============
1.125 GHz
slice drop VDD/VSS   0.545 / 0.433   0.532 / 0.506   0.27 / 0.24     release's
top drop VDD/VSS     0.879 / 0.884   not run         0.70 / 0.65     not run
flat setup / hold    +33.4 / +9.9    +28.5 / +9.0    +27.9 / +9.7    +26.1 / +9.6
offset               -16.7           +1.2            +5.6            +5.8
slice tree, typed    185.3 / 180.8   185.3 / 172.9   197.7 / 197.0   185.3
and measured
own timing checks    pass            tree fails      pass            flat bar
                                                                     missed
1.2 GHz
slice drop VDD/VSS   0.321 / 0.307   0.389 (worst)   0.24 / 0.24     release's
top drop VDD/VSS     1.221 / 1.179   not run         0.70 / 0.60     not run
flat setup / hold    +20.4 / +7.5    +22.7 / +9.4    +27.8 / +9.1    +20.4 / +7.5
offset               -14.5           +16.0           +3.5            +13.2
own timing checks    pass            tree fails      budget fails    offset missed
==================== =============== =============== =============== ===============

Trial A mended the east edge but left the row-end cause, so the slice's
drop only fell to 0.532%, and its slice trees moved by 12 and 19 ps from
the typed figures, which the top reads. Trial B met every bar that was
measured at 1.125 GHz, and at 1.2 GHz every bar but one own check: the
slice budget check of ``flat-timing`` failed on ``scan_in`` of u_slice3,
whose inside part was 184.6 ps against the 181.8 ps that the budget
leaves (2.8 ps over), although the slice's own sign-off run timed the same
path from the same budget with +32.1 ps. Release 1.4's 1.2 GHz slice has
148.6 to 162.2 ps there. Trial C kept release 1.4's slices and changed
only the top: the 1.125 GHz ECO then ended at +30.4 ps in its own timing
but flat setup read +26.1 ps on ``arm_valid``, 0.4 ps short of the bar,
and the 1.2 GHz slice pins came out 14 ps late after one delay buffer.
Trial D gave the 1.2 GHz slice the budget that B's top measured; the
slice laid out again with it had an internal path of +7.7 ps in flat
timing (``sweep_count[8]`` to an SRAM's ``wd_in[63]``), against the bar
of +15.1.

5 Findings for the next layouts
===============================

- The M5 pairs at row ends and the 0.15 um offset remove both drop misses
  at both levels (slice 0.27% and 0.24%, top 0.70% and 0.70% on VDD).
- The late aim must stay in the script's target after the root is
  delayed, and one BUFx2 step of about 22 ps is too coarse for a 10 ps
  window: a finer delay element, or a choice of the step count nearest
  the aim, is needed before the tolerance can be tightened.
- The top ECO stopped after one round at +28.0 ps at 1.125 GHz because
  that round put a buffer back on ``arm_valid`` after its repair. A round
  that follows repaired it (+30.7 ps).
- The slice budget check's inside part of ``scan_in`` is 184.6 ps in
  trial B's 1.2 GHz top, where the slice's own timing gives the same path
  +32.1 ps against the same budget. A flat session on that top (run by
  hand with the timing script, at the 1.125 GHz period, which changes no
  delay) shows the path from ``u_slice3/scan_in[2]`` through the slice's
  input buffer ``input220``, a BUFx2 at RVT with 63.4 ps to the first
  flip-flop of its chain, where release 1.4's slice has a BUFx3 at SLVT
  with 32.4 ps. The reference register's arrival at SS spreads 55 ps
  between early and late (342.5 to 397.4 ps), and the check counts the
  inside part from its late arrival against the capturing flip-flop's
  early clock. Which of the two the slice's own timing credits was not
  worked out.

6 Outcome
=========

No trial met every bar in both grades, and a layout change after the
release runs would have needed new record runs and release runs, which
did not fit the session. Release 1.4 therefore keeps the layouts of
commit 832e7d0 (run 055), with the drop and offset misses listed in the
README, and none of the trial changes is in the tree.
