# Multihull-DBU

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 for a 1.125 GHz core clock, with a 1.2 GHz speed
grade of the same RTL in the same outline. Up to 256 engine
contexts arm one-shot monitors on 64-byte lines and sleep. Every line address
seen on the CXL.cache snoop channel and on four device-write ports is looked up
against 8,192 monitors held in 16 SRAMs, and a hit wakes its context through a
ready bitmap that hands one context per cycle to the engine scheduler. The unit
is four hardened slices (`dbu_slice`, two banks of two SRAMs each and a spill
buffer) around a north-south spine (`dbu_top`). Release 1.4 keeps revision
B's function and lowers the unit's power with clock gates: the slice's spill
entries, wake vector, pipeline payloads and input queues and the spine's
launch registers, counters and arm order now load only when they change,
and both levels of both grades are laid out again from that RTL. Release
1.4.1 lays both grades out again from the same RTL with mended power grids,
a slice clock aim that balances slices and spine, and a slice ECO that
keeps the flat budgets and the SLVT share. Release 1.4.2 is release
1.4.1's layouts and figures, with every own check but the pending one,
the clock gates' enable sources included, passing in its release runs.
Release 1.4.3 mends the fabric slave's handling of the core reset (a fall
of `rst_n` near an `hclk` edge could hang the AHB-Lite bus, and a power-up
could set `IRQ_STATUS.ECC_DOUBLE` with no error), adds a bench for each
fault, and lays out the top of both grades again; the slices are release
1.4.2's.

![Release 1.4.3's top at 1.125 GHz from its merged GDS: SRAMs in blue, the spine between the slices](doc/images/dbu_top_layout.png)

## Targets and results

Release 1.4.3 is commit 30430e0 at 1.125 GHz and commit c64a2ad at
1.2 GHz (run 062, record
[runs/062-release-1.4.3.rst](runs/062-release-1.4.3.rst)); the two
differ only in the 1.2 GHz top's clock aim (commit 9f0e671). Its figures
come from the record runs of run 062, `make signoff-record` at 30430e0
and, for the 1.2 GHz top laid out again with the new aim, the top's
sign-off with `--record` at c64a2ad, with `make flat-timing`, `make
own-checks`, `make power-breakdown logic-power` and `make ir-bar` on the
same layouts. Release 1.4.2's figures (commit a1b1cd2, run 061) are
release 1.4.1's, from the record runs of run 058. Release 1.3's come from
runs 050 and 051 (commit 9758d60). Logic power is the top's workload
power at TT less four times the slice's SRAM power, both from the same
sign-off run (run 052 gives release 1.3's). Slack is in ps, at SS for
setup and at FF for hold; the offset is the slices' mean register arrival
at SS less the spine's.

| Target | Limit | 1.4.3 at 1.125 GHz | 1.4.3 at 1.2 GHz | 1.4.2 at 1.125 GHz | 1.4.2 at 1.2 GHz | 1.3 at 1.125 GHz | 1.3 at 1.2 GHz |
|---|---|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at every level | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS |
| Logic power, workload at TT | at least 15% below release 1.3 | 29.468 mW (-38.0%) | 32.518 mW (-36.5%) | 29.167 mW (-38.7%) | 32.361 mW (-36.8%) | 47.550 mW | 51.188 mW |
| Workload power, whole unit | reported | 128.13 mW | 134.33 mW | 127.83 mW | 134.18 mW | 146.22 mW | 153.00 mW |
| Setup, slice / top / flat func | WNS >= 0; flat >= +26.5 / +15.1 | +21.9 / +30.0 / +27.0 | +32.2 / +22.5 / +22.8 | +21.9 / +34.1 / +27.7 | +32.2 / +16.5 / +16.5 | +19.5 / +19.3 / +29.5 | +15.2 / +30.3 / +18.1 |
| Hold, slice / top / flat func | WNS >= 0; flat >= +8.2 / +6.0 in both modes | +9.3 / +9.3 / +9.4 | +1.5 / +9.8 / +8.5 | +9.3 / +9.5 / +9.6 | +1.5 / +9.8 / +8.5 | +9.9 / +10.5 / +10.2 | +9.1 / +9.5 / +9.4 |
| Flat shift setup / hold | WNS >= 0; hold as above | +90.9 / +9.4 | +64.6 / +8.5 | +59.1 / +9.6 | +59.2 / +8.5 | +99.6 / +10.2 | +44.9 / +9.4 |
| Sustained lookups, workload run | 4,883 per 1,000 cycles, as release 1.3 | 4,883 | 4,883 | 4,883 | 4,883 | 4,883 | 4,883 |
| Lookup accepted to wake offered | 9 and 9, as release 1.3 | 9 and 9 | 9 and 9 | 9 and 9 | 9 and 9 | 9 and 9 | 9 and 9 |
| Static IR drop, slice VDD / VSS | no higher than release 1.3 | 0.268% / 0.245% | 0.240% / 0.239% | 0.268% / 0.245% | 0.240% / 0.239% | 0.511% / 0.652% | 0.618% / 0.614% |
| Static IR drop, top VDD / VSS | no higher than release 1.3 | 0.875% / 0.736% | 0.815% / 0.973% | 0.737% / 0.784% | 0.775% / 0.848% | 1.155% / 1.236% | 1.205% / 1.179% |
| SLVT share of the unit | <= 11.8% / <= 17.0% | 10.5% (slice 8.2%) | 15.7% (slice 14.7%) | 9.7% (slice 8.2%) | 15.5% (slice 14.7%) | 10.8% | 16.0% |
| Clock gates, flip-flops behind a gate | recorded | slice 93 gates, 89.6%; top 115 gates, 71.6%; gated less ungated at SS -2.7 / +1.8 ps | slice 87 gates, 89.6%; top 114 gates, 71.6%; gated less ungated at SS -2.1 / +6.9 ps | slice 93, 89.6%; top 115, 71.6%; -2.7 / +0.1 ps | slice 87, 89.6%; top 121, 71.6%; -2.1 / +2.1 ps | top 81 gates, 55.5% of its flip-flops; slice none | the same |
| Slice clock tree, typed / measured | within 5 ps | 197.7 / 195.9 | 194.7 / 195.3 | 197.7 / 195.9 | 194.7 / 194.9 | 143.7 / 143.7 | 130.0 / 133.2 |
| Slice-to-spine offset, mean register arrival at SS | balanced to 10 ps where the boundary paths allow | +2.6 ps (373.9 against 371.3) | -1.5 ps (373.7 against 375.2) | +8.1 ps | +3.8 ps | 40.5 ps (kept) | 5.7 ps |
| Chains | every chain shifts; lengths differ by at most 1 | spine 1,663 x 3 and 1,664, fabric 67, slice 738 x 3 and 739; all 21 shift | the same; all 21 shift | spine 1,663 x 3 and 1,664, fabric 65; all 21 shift | the same | all 21 shift | all 21 shift |
| Mutants of the top's RTL | at least 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines / branches | at least 90% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.2% | 100% / 99.2% |
| Gate-level runs | all pass | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 |
| Reset benches (fabric reset sweep, power-ups) | pass, and fail before the mend | 4,880 of 4,880 and 68 of 68 pass; 591 and 68 fail before the mend | the same RTL | not run | not run | not run | not run |
| Own checks | pass, `signoff/pending` empty | 37 of 38 with logic power and IR drop; `mutant-equiv` pending (**not met**) | 37 of 38 with logic power and IR drop; `mutant-equiv` pending (**not met**) | 33 of 34; `mutant-equiv` pending (**not met**) | the same (**not met**) | 23 of 23 | 23 of 23 |

Release 1.4 (commit 832e7d0, run 055) had logic power of 29.313 and
32.137 mW, flat func setup of +33.4 and +20.4 ps and SLVT shares of
10.9% and 14.0%, but missed the drop bar on the 1.125 GHz slice's VDD
(0.545%) and the 1.2 GHz top's VDD (1.221%), and clocked the slices
16.7 and 14.5 ps ahead of the spine.

The top's two mutant survivors of the default draw (2 and 20) are the
same as release 1.3's, and `make mutant-proofs` proves both equivalent
again on the gated and mended RTL (the verification plan, section 6).

## Status

Release 1.4.3 is signed off by the sign-off at both levels of both
grades: its release runs, `make signoff` in a fresh clone of 30430e0 and
`make signoff GRADE=1200` in a fresh clone of c64a2ad, with default
options, printed SIGNOFF PASS for `dbu_slice`, `dbu_top`,
`dbu_slice-1200` and `dbu_top-1200` under the release bars, with every
record item equal to the record runs (17 of 17 and 19 of 19) and each
top's DEF identical to the record run's, and ended with exit 0 after
6,516 s and 6,703 s (run 062). Its own checks pass but `mutant-equiv`,
37 of 38 in each grade with logic power and the IR drop bars, the two
reset benches and their self-tests included. Its logic power is 38.0%
and 36.5% below release 1.3's. A release run of the 1.2 GHz grade at
30430e0 was stopped once the own checks of its layout had failed
`offset-bar` (+14.2 ps); commit 9f0e671 mends that.

A CI dry run of `.ci/run` in a fresh clone of 111e697 (the release
commits' code with the pictures), with an empty environment and no
`HOME`, printed `ci: 23 passed, 0 failed` in 15 min 38 s.

Release 1.4.2 (commit a1b1cd2, run 061) was signed off at both levels of
both grades with 33 of 34 own checks; its layouts are release 1.4.1's
(commit ecd56dc, run 058), which met the drop and offset bars that
release 1.4 had missed.

One bar stays open:

- `signoff/pending` is not empty: `mutant-equiv` stays there with a
  'tool:' reason, since the equivalence checker gives no answer on
  survivor 2 of the arm order. It has been tried five times with new
  hints, the last in run 061, and runs again in every own-checks and
  release run of run 062 (INCONCLUSIVE after 486 s); no hint statement
  names a design's storage cell, so the invariant it lacks could not be
  given (tools/README.rst, section 5). `mutant-proofs` proves that
  survivor.

Closed in release 1.4.3 (run 062, record
[062](runs/062-release-1.4.3.rst)):
- A fall of `rst_n` near an `hclk` edge no longer splits the fabric
  slave's decisions: one register (`alive_q`) takes the reset
  synchronizer's output for every decision but the one that ends a
  core-side read's wait state, which one flip-flop (`read_fail_q`) takes
  from the raw output, so a read that meets the reset still ends in a
  two-cycle ERROR (design review B5). `STATUS.CORE_READY` and the ERROR
  of core-side registers now follow the fall at the next `hclk` edge
  (interface specification, section 5.1). The bench `fabric-reset`
  sweeps the fall across five edges of a core-side read on a netlist
  whose flip-flops each see their D input through a delay of their own:
  4,880 trials pass, and the slave before the mend fails 591.
- A power-up no longer sets `IRQ_STATUS.ECC_DOUBLE`: the fabric takes and
  acknowledges the double-error request only while `alive_q` is high.
  The bench `power-up` runs 68 power-ups with the handshake's flip-flops
  at 1; all pass, and all 68 fail before the mend.
- Both benches and their self-tests run in CI and among the own checks.
- The locked bench passes unchanged, the mutant draw and its survivors
  are unchanged, and the tops of both grades are laid out again. The
  scan stitch now lets a chain whose stretch holds only gated flip-flops
  end on the next free-running one (commit f5af481), and the 1.2 GHz top
  aims its slice clock pins on time, which took its offset from +14.2 to
  -1.5 ps (commit 9f0e671, run 062, section 3).
- The interface specification gives the figures that users and tests
  need: the wait at a bank under full contention, the arm that `INJECT`
  marks, when `CTRL.SPILL_EN` reaches the slices, and the crossing times
  of `SNAP_BUSY`, `INJ_BUSY` and `ECC_DOUBLE` (run 062, section 6). The
  integration notes say which core registers have no reset.

Closed in release 1.4.2 (runs 059 to 061, no layout changed; records
[059](runs/059-after-release-1.4.1.rst),
[060](runs/060-release-runs-at-0fe63fb.rst) and
[061](runs/061-release-1.4.2.rst)):
- The own check `gate-enables` traces every clock gate's enable back to
  registers in both levels' hand-off netlists, and fails on an enable
  from an input pin, an SRAM output or a slice output, as its self-test
  shows. It passes inside release 1.4.2's release runs in both grades.
  The first release runs with it, at commit 0fe63fb (run 060), ran it
  before the top's hand-off netlist was written and failed it with exit 2;
  commit dcf0c32 makes both netlists its prerequisites.
- `make flow-images` writes each level's placed DEF from its placed
  database and drew the committed placed pictures byte for byte; the
  placed and routed pictures take a grade suffix (commit 3c7b278), and
  `make flow-images slice-image top-image GRADE=1200` drew the 1.2 GHz
  ones (`doc/images/*_1200.png`) from the 1.2 GHz release databases of
  0fe63fb, whose layouts are release 1.4.1's and 1.4.2's.
- The flat shift setup path was traced (weaknesses below).
- Survivor 20's reads of kinds 1 and 3 and the whole unit against release
  1.3 were tried with the equivalence checker (tools/README.rst, sections
  5 and 5.1); none was decided, kind 1 not even at a budget of 10,800 s.
- CI dry runs of `.ci/run` with an empty environment and no `HOME`:
  18 passed, 0 failed on ecd56dc (16 min 17 s, run 058), 2487eaa
  (15 min 41 s), dcf0c32 (16 min 39 s) and a1b1cd2 (15 min 52 s,
  run 061).

After release 1.4.2 (run 061, no build input of a layout changed):
- CI runs the register-activity self-test (commit 4e2f901): make installs
  the trace reader `pywellen` 0.25.7 into a virtual environment of the
  build folder and fails when it cannot. A CI dry run of `.ci/run` in a
  fresh clone of 4e2f901, with an empty environment and no `HOME`,
  printed `ci: 19 passed, 0 failed` in 15 min 36 s.

Closed in release 1.4.1 (runs 056 to 058):
- The slice's M5 pairs start 0.15 um inside the core, so the last VDD
  strap fits at the east edge, and M5 pairs stand at every slice row end
  that faces an SRAM and every spine row end that faces a slice
  (floorplan, sections 2.5 and 3.5). The worst slice drop fell from
  0.545% to 0.268% at 1.125 GHz, and the 1.2 GHz top's from 1.221% to
  0.775%.
- The top's clock script keeps its 10 ps late aim after it delays the
  spine root and holds each slice pin within 3 ps of it, and the slice
  trees are typed as the slices with the new grids measure them (197.7
  and 194.7 ps). The offset is +8.1 and +3.8 ps.
- The top ECO repairs again while setup misses its margin.
- The 1.2 GHz slice ECO's hold repair keeps every path's setup 15 ps in
  hand: it had slowed `scan_in`'s input buffer, and the flat budget check
  then read that port's inside part 2.8 ps over its share (run 057,
  section 3).
- The 1.125 GHz slice ECO swaps SLVT cells on paths with more than 60 ps
  of setup slack back to LVT, which took the unit's SLVT share from 11.9%
  to 9.7% (run 057, section 4).

Closed in release 1.4 (run 055), and kept in 1.4.1:
- Release 1.3's power by level and by register group, with logic power
  as the baseline (run 052, `make power-breakdown`, `make register-activity`).
- Clock gates in both levels' RTL (plan, sections 5.2 to 5.4): the slice's
  spill keys, search results, wake vector, match and write-back payloads,
  sweep count and input FIFO entries (40 gates), and the spine's launch
  registers, counters, error records and arm order (21 more). Every gate
  takes its enable from registers and `scan_en` as its test enable, and
  payload registers are unreset. The locked bench passes its twelve runs
  on the RTL and, in the record and release runs, on both netlists of
  both levels.
- The power checks (`tests/power/dbu_power_checks.sv`, `make power-checks`)
  assert the SRAM enables, the payload holds and each gate's enable; each
  of their 30 self-test mutants fails its own check (verification plan,
  section 9).
- Gates are copied per cluster of their flip-flops, SRAM clocks hang only
  on ungated leaves, chains end on ungated flip-flops, and the slice ECO
  holds internal paths above the grade's flat bar (run 053).
- The slice's timing views keep the data ports' driving cells, each
  corner's view is written in a session of its own, the 1.125 GHz view
  session's hold reads +10.2 ps in release 1.4, and the `func` view has
  no `scan_in` check (integration notes, section 10).
- Logic power is checked after the top's sign-off in the release run
  (`make logic-power`, against 40.417 and 43.509 mW).
- The path that sets shift setup in both grades is `rst_n` through the
  ready gate to a `dw*_ready` output, a port-to-port path that runs the
  die's height down the spine (run 055, section 4): +59.1 ps to
  `dw0_ready` at 1.125 GHz and +59.2 ps to `dw2_ready` at 1.2 GHz in
  release 1.4.1.

Open, and known weaknesses:
- `mutant-equiv` is pending, as above.
- The top ECO times setup with both corners loaded, which overstates port
  paths: in release 1.4.2's 1.2 GHz top it read the device-write address
  path (`dw2_addr[30]` to `gen_dw[2].u_port_dw.main_data_q[30]`) at
  +26.3 ps, a session with the slow corner alone at +20.5 ps and flat
  timing at +16.5 ps. Timing its setup with one corner loaded is not yet
  done. Release 1.4.3's 1.2 GHz flat func setup is +22.8 ps against the
  bar of +15.1.
- Flat shift setup has no bar. It reads +90.9 and +64.6 ps in release
  1.4.3, against +59.1 and +59.2 ps in release 1.4.2, where the `rst_n`
  to `dw*_ready` paths set it (run 059, section 2); release 1.4.3's shift
  paths were not traced.
- The reset benches model only the spread of paths to the D pins, on a
  generic netlist of the fabric slave, with no logic or clock delay and
  no metastability, and the fabric bench leaves the snapshot and
  injection handshakes idle. The power-up bench starts the double-error
  handshake's flip-flops at 1 and draws the rest; with all of them drawn,
  a one-off run outside the tree failed 15 of 28 power-ups before the
  mend.
- `ahb_readyout` and `ahb_resp` now pass one gate after their registers
  (with `read_fail_q`), so they are no longer straight register outputs;
  the AHB-Lite port budget of 1,250 ps holds them.
- The core sees a power-up value of `CTRL.SPILL_EN` if it leaves reset
  before `hclk` has had an edge with `hresetn` low. It is a setting, not a
  request, so no event follows, but arms that need the spill buffer can
  be refused until the fabric is reset.
- The interface figures for a change that falls inside a synchronizer's
  sampling window (one edge later) and the double-error time while an
  earlier one is still crossing were reasoned, not simulated.
- Release 1.4.3's two grades stand at two commits, 30430e0 and c64a2ad,
  which differ only in the 1.2 GHz top's clock aim; the 1.125 GHz unit's
  SLVT share rose from 9.7% to 10.5% with the new top, under its bar of
  11.8%.
- The 1.2 GHz slice's own hold is +1.5 ps at SS, at the first flip-flop
  of a scan chain from `scan_in`, whose earliest change the SDC types as
  20 ps; flat timing has that port change 48.8 ps or more after the
  reference, and flat hold is +8.5 ps against the bar of +6.0.
- Flat timing reads a slice input up to 35 ps later than the slice alone,
  from the early and late spread over the top's clock tree and the slower
  edge at the pin; the 1.2 GHz layout mode allows 25 ps and the ECO holds
  15 ps more, and the flat budget check judges the rest.
- In the 1.125 GHz slice ECO the SLVT recovery swapped 1,913 cells to LVT
  and the swap pass took 1,077 cells back to SLVT on paths that fell
  under their margins; the net change is set by the order of the two
  passes, not by an optimization.
- The proof of release 1.4's slice against release 1.3's at the ports was
  undecided (tools/README.rst, section 5.1), and so was the whole unit's,
  tried in run 059 at budgets of 900 and 3600 s; the locked bench and a
  trace comparison of every port stand as the evidence.
- The slice's input FIFO entries load at the write pointer in every cycle,
  because their valid is an input pin that no gate enable may use; the
  spine holds the bus between requests. The ready map (512 flip-flops) and
  the ports' skid registers stay ungated for the same reason.
- The crossing from `rst_n` into `core_rst_n_q` is listed as `other`,
  which the sign-off takes on its reason alone.
- The layout mode of both levels leaves out setup from `scan_en` and
  `test_mode`, which neither sign-off mode times; the power check
  `scan_enable_static` backs it.
- Three gate conditions in the power checks are read from the design's
  own signals; `gate-enables` reads only where each enable starts, not
  the condition that it computes.
- `make register-activity` reads a sign-off run's power tables, so CI
  runs only its self-test; the groups' shares themselves come from
  run 052.
- Releases up to 1.2 carry an earlier bench, so a rebuild of them today
  fails the sign-off's lock item on the bench alone. They were signed off
  under the locks of their time.
- Still open from earlier releases: a `rst_n` pulse shorter than two edges
  can lose a request; the CI top proof runs with the glitch check off; the
  mode views keep the scan flip-flops' checks in the mode SDC files; the
  top's views have no driving cell; the sampled DRC windows; the SRAM
  estimates; the `ecc_slots` limits; the argued steps of the survivor-20
  proof and the undecided kinds 1 and 3, undecided again at 5400 s on
  release 1.4's bank, where kind 0 is now undecided too (run 059).

## Releases

A release is named by the commit on which its release runs were made. The
commits after it add only records and documents. Each release is rebuilt
by its command in a fresh clone of its commit, with `build` an empty
folder or a link to one. The releases are listed below, and in
[runs/runs.rst](runs/runs.rst), section 2.

| Release | Commit | Command | Runs | Slice | Top | Release bars |
|---|---|---|---|---|---|---|
| 1.0 | 7a0caf8 (inputs of c0034ef) | `make signoff` in c0034ef | 032, 033 | SIGNOFF PASS | SIGNOFF PASS | passed later on its databases (runs 034, 035) |
| 1.0.1 | 7f292ac | `make signoff` | 036, 037 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels |
| 1.1 (1.2 GHz grade) | fd9b18f | `make signoff GRADE=1200` | 042, 043 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels |
| 1.2 (revision B by ECO, 1.125 GHz) | f62385a | `make signoff` | 047 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels, own checks pass |
| 1.2 (revision B by ECO, 1.2 GHz) | f62385a | `make signoff GRADE=1200` | 048 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels, one own check open |
| 1.3 (revision B in the RTL, 1.125 GHz) | 9758d60 | `make signoff` | 050 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels, own checks pass |
| 1.3 (revision B in the RTL, 1.2 GHz) | 9758d60 | `make signoff GRADE=1200` | 051 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels, own checks pass |
| 1.4 (clock gating, both grades) | 832e7d0 | `make signoff`, `make signoff GRADE=1200` | 055 (record runs 054 on ec86ce0) | SIGNOFF PASS | SIGNOFF PASS | applied at both levels; own checks pass but `mutant-equiv` (pending); drop bar missed on two rails and offset bar in both grades |
| 1.4.1 (release 1.4 laid out again, both grades) | ecd56dc | `make signoff`, `make signoff GRADE=1200` | 058 (layouts 057, record runs on 0ed15fc and d52f8a8) | SIGNOFF PASS | SIGNOFF PASS | applied at both levels; own checks pass but `mutant-equiv` (pending) |
| 1.4.2 (release 1.4.1's layouts with every own check, both grades) | a1b1cd2 | `make signoff`, `make signoff GRADE=1200` | 061 (record runs of 058, equal item for item) | SIGNOFF PASS | SIGNOFF PASS | applied at both levels; own checks pass, `gate-enables` included, but `mutant-equiv` (pending) |
| 1.4.3 (fabric reset mend, new tops, 1.125 GHz) | 30430e0 | `make signoff` | 062 (record run on 30430e0) | SIGNOFF PASS | SIGNOFF PASS | applied at both levels; own checks pass, the reset benches included, but `mutant-equiv` (pending) |
| 1.4.3 (fabric reset mend, new tops, 1.2 GHz) | c64a2ad | `make signoff GRADE=1200` | 062 (record runs on 30430e0 and, for the top, c64a2ad) | SIGNOFF PASS | SIGNOFF PASS | applied at both levels; own checks pass, the reset benches included, but `mutant-equiv` (pending) |

Release 1.3 took 45 min 40 s and 46 min 19 s on 8 cores, side by side
(record [runs/050-release-1.3.rst](runs/050-release-1.3.rst)). Release
1.4's release runs took 2 h 12 min each, side by side and beside other
runs on 15 cores (run 055), release 1.4.1's 1 h 56 min and 1 h 57 min,
side by side with the CI dry run (run 058), and release 1.4.2's 2 h 1 min
and 2 h 4 min, the same way (run 061), and release 1.4.3's 1 h 49 min
and 1 h 52 min, started an hour apart (run 062); their own checks include the power checks
and the mutant proofs. From release
1.3 on, the tree holds no ECO stage: release 1.2 and earlier are rebuilt
from their own commits by the commands above. Releases up to 1.2 carry
an earlier bench, so a rebuild of them today fails the sign-off's lock
item on the bench alone; they were signed off under the locks of their
time.

## Building

The sign-off command `signoff` is required; it judges what the project builds.
The synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench and mutants, the power checks, synthesis, slice placement, the proofs of the slice's placed netlist and of the top's synthesis netlist against the RTL, early sign-off, floorplan checks, the 1.2 GHz grade's slice placement with its early sign-off, the register-activity self-test and the two reset benches with their self-tests |
| `make fabric-reset power-up` | the reset benches of the fabric slave (verification plan, section 11); each `-selftest` runs its bench on the slave from before the mend and passes only when it fails |
| `make sim` | every testbench run in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-final slice-views slice-mode-views top-final` | both levels to GDS, with the slice's timing views of the layout mode and of each sign-off mode |
| `make own-checks` | flat timing with the slice budget check, scan shift, SLVT share (with the unit's bar), utilization, clock tree with the slice-to-spine offset, the clock gates' enable sources, four-state and floorplan checks, the typed slice clock tree, the equivalence checker's proof of the routed top (`top-equiv`), the proofs of the top's two mutants that no port test can show, the power checks and the reset benches, each with its self-test |
| `make power-checks power-checks-selftest` | the power checks bound to the RTL in all twelve runs, in the simulator and in Verilator, and their 30 mutants |
| `make power-breakdown logic-power` | a sign-off run's power by level and the unit's logic power against its limit |
| `make ir-bar ir-bar-selftest` | each rail's static IR drop of a sign-off run at both levels against release 1.3's, with its self-test |
| `make register-activity register-activity-selftest` | each register group's load share in the workload run, and its self-test on a hand-made trace; make installs the trace reader `pywellen` 0.25.7 into a virtual environment in the build folder (Python's `venv` and the package registry are needed) |
| `make clock-gating` | gates, the share of flip-flops behind them and their clock arrival against the ungated ones |
| `make gate-enables gate-enables-selftest` | each level's clock gates, with the enable of each traced back to registers and never to an input pin, an SRAM output or the slice's outputs, with its self-test |
| `make handoff` | the hand-off files of both levels in `build/handoff`, with a manifest |
| `make signoff` | the release from a clean checkout: both levels to GDS, the slice's whole sign-off with the release bars, the own checks, the top's whole sign-off with the release bars, logic power and IR drop against their bars, and the hand-off |
| `make signoff-record` | the slice's and the top's whole sign-off writing `runs/signoff.csv`, which a release run only compares with, as the sign-off requires |
| `make doc-tables layout-image` | the documents' generated pin and cell tables, and the picture above |

Every command takes `GRADE=1200` to build, check and sign off the 1.2 GHz
grade instead, in `build/g1200` and under the sign-off names `dbu_slice-1200`
and `dbu_top-1200` (`-D grade=1200 -D suffix=-1200 -D build=build/g1200`).
The grade differs in its SDC period and slice budget table, its design
descriptions (`design-1200.json`, `designs/dbu_slice-1200.json`), the
settings in `flow/*/grade_1200.mk`, its slice ECO and the top ECO's setup
margin; `GRADE=1125`, the default, is the 1.125 GHz grade.

Build products go to `build/`, which may be a link to a cache folder. Every
step takes the release run's thread and job counts by default (layout and
synthesis 8 threads, sign-off 5 jobs for the slice and 8 for the top), set
at the top of the [Makefile](Makefile), because a layout repeats exactly
only at the thread count that built it. A release is therefore rebuilt by
`make signoff` with no options. It takes about two hours on 15 cores with
both grades side by side (run 061).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its pipeline, floorplan and clocking, the clock gates (sections 5.1 to 5.4), revision B's ECO (section 6), release 1.3 (section 7) and release 1.4 (section 8)
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place and connect the unit
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): the testbench runs and the design's assertions
- [doc/models.rst](doc/models.rst): the protocol and pipeline models
- [doc/constraints.rst](doc/constraints.rst): port budgets of both levels and exceptions
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, drop analysis and scan
- [runs/](runs/runs.rst): a record of each run that decided something
