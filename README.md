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
and both levels of both grades are laid out again from that RTL.

![Release 1.4's top at 1.125 GHz from its merged GDS: SRAMs in blue, the spine between the slices](doc/images/dbu_top_layout.png)

## Targets and results

Release 1.4 is commit 832e7d0. Its figures come from its release runs,
`make signoff` and `make signoff GRADE=1200`, each in a fresh clone of that
commit (run 055, record [runs/055-release-1.4.rst](runs/055-release-1.4.rst)),
whose sign-off figures equal those of the record runs of commit ec86ce0
with the same layout inputs (run 054). Release 1.3's figures come from
runs 050 and 051 (commit 9758d60). Logic power is the top's workload
power at TT less four times the slice's SRAM power, both from the same
sign-off run (run 052 gives release 1.3's). Slack is in ps, at SS for
setup and at FF for hold.

| Target | Limit | 1.4 at 1.125 GHz | 1.4 at 1.2 GHz | 1.3 at 1.125 GHz | 1.3 at 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at every level | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS |
| Logic power, workload at TT | at least 15% below release 1.3 | 29.313 mW (-38.4%) | 32.137 mW (-37.2%) | 47.550 mW | 51.188 mW |
| Workload power, whole unit | reported | 127.98 mW | 133.95 mW | 146.22 mW | 153.00 mW |
| Setup, slice / top / flat func | WNS >= 0; flat >= +26.5 / +15.1 | +36.9 / +39.7 / +33.4 | +24.9 / +48.6 / +20.4 | +19.5 / +19.3 / +29.5 | +15.2 / +30.3 / +18.1 |
| Hold, slice / top / flat func | WNS >= 0; flat >= +8.2 / +6.0 in both modes | +11.4 / +9.8 / +9.9 | +1.1 / +10.1 / +7.5 | +9.9 / +10.5 / +10.2 | +9.1 / +9.5 / +9.4 |
| Flat shift setup / hold | WNS >= 0; hold as above | +88.9 / +9.9 | +91.4 / +7.5 | +99.6 / +10.2 | +44.9 / +9.4 |
| Sustained lookups, workload run | 4,883 per 1,000 cycles, as release 1.3 | 4,883 | 4,883 | 4,883 | 4,883 |
| Lookup accepted to wake offered | 9 and 9, as release 1.3 | 9 and 9 | 9 and 9 | 9 and 9 | 9 and 9 |
| Static IR drop, slice VDD / VSS | no higher than release 1.3 | 0.545% / 0.433% (VDD +0.034 points, **not met**; cause in run 056) | 0.321% / 0.307% | 0.511% / 0.652% | 0.618% / 0.614% |
| Static IR drop, top VDD / VSS | no higher than release 1.3 | 0.879% / 0.884% | 1.221% / 1.179% (VDD +0.017 points, **not met**; cause in run 056) | 1.155% / 1.236% | 1.205% / 1.179% |
| SLVT share of the unit | <= 11.8% / <= 17.0% | 10.9% (slice 9.8%) | 14.0% (slice 12.4%) | 10.8% | 16.0% |
| Clock gates, flip-flops behind a gate | recorded | slice 93 gates, 89.6%; top 115 gates, 71.6% | slice 88 gates, 89.6%; top 120 gates, 71.6% | top 81 gates, 55.5% of its flip-flops; slice none | the same |
| Slice clock tree, typed / measured | within 5 ps | 185.3 / 180.8 | 175.0 / 175.1 | 143.7 / 143.7 | 130.0 / 133.2 |
| Slice-to-spine offset, mean register arrival at SS | balanced to 10 ps where the boundary paths allow | slices 16.7 ps ahead (**not met**) | slices 14.5 ps ahead (**not met**) | 40.5 ps (kept) | 5.7 ps |
| Chains | every chain shifts; lengths differ by at most 1 | spine 1,663 x 3 and 1,664, slice 738 x 3 and 739; all 21 shift | the same; all 21 shift | all 21 shift | all 21 shift |
| Mutants of the top's RTL | at least 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines / branches | at least 90% | 100% / 99.6% | 100% / 99.2% (bench of the top, RTL run) | 100% / 99.2% | 100% / 99.2% |
| Gate-level runs | all pass | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 at each level | 24 of 24 |
| Own checks | pass, `signoff/pending` empty | 27 of 28 pass; `mutant-equiv` pending (**not met**) | 27 of 28 pass; `mutant-equiv` pending (**not met**) | 23 of 23 | 23 of 23 |

The top's two mutant survivors of the default draw (2 and 20) are the
same as release 1.3's, and `make mutant-proofs` proves both equivalent
again on the gated RTL (the verification plan, section 6).

## Status

Release 1.4 (commit 832e7d0) is signed off by the sign-off at both levels
of both grades: its release runs printed SIGNOFF PASS for `dbu_slice`,
`dbu_top`, `dbu_slice-1200` and `dbu_top-1200` under the release bars,
with every record item equal to the record runs', and ended with exit 0
(run 055). Its logic power is 38.4% and 37.2% below release 1.3's. It
does **not** meet three of the release's own bars, which stay open:

- `signoff/pending` is not empty: `mutant-equiv` stays there with a
  'tool:' reason, since the equivalence checker gives no answer on
  survivor 2 of the arm order (tried again in run 055 with three job
  settings); `mutant-proofs` proves that survivor.
- Static IR drop is above release 1.3's on two rails, the 1.125 GHz
  slice's VDD and the 1.2 GHz top's VDD.
- The slices are clocked 16.7 ps (1.125 GHz) and 14.5 ps (1.2 GHz) ahead
  of the spine, not within 10 ps.

Run 056 found the causes of the last two (M5 straps missing at the slice's
east edge and over SRAM-facing and slice-facing row ends; the top's clock
script dropping its late aim once it delays the spine root) and tried
layouts that meet both bars, but each trial missed another bar in one
grade, so none is in the tree. The figures above are from run 055 on
commit 832e7d0; the commits after it add only records and documents. A
CI dry run of `.ci/run` in a fresh clone of commit cf2f71d, started with
an empty environment and no `HOME`, printed `ci: 18 passed, 0 failed` in
15 min 16 s (run 055).

Closed in release 1.4:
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
- The slice's timing views keep the data ports' driving cells, the
  1.125 GHz view session's hold reads +10.2 ps, and the `func` view has
  no `scan_in` check (integration notes, section 10).
- Logic power is checked after the top's sign-off in the release run
  (`make logic-power`, against 40.417 and 43.509 mW).
- The path that sets 1.2 GHz shift setup (`rst_n` through the ready gate
  to `dw2_ready`, +91.4 ps) runs the die's whole height down the spine
  between the north and south pin groups (run 055, section 4).
- The pictures of both grades' tops and of the routed and placed
  1.125 GHz levels are of release 1.4's layouts (floorplan, section 7).

Open, and known weaknesses:
- Static IR drop is higher than release 1.3's on two rails: the
  1.125 GHz slice's VDD (0.545% against 0.511%), at the clock root by the
  slice's east edge, where the last VDD strap on M5 falls outside the core,
  and the 1.2 GHz top's VDD (1.221% against 1.205%), at a slice clock
  driver at a spine row end, whose nearest M5 pair lies over the slice.
  M5 pairs at those row ends brought every rail to 0.70% or less in run
  056's trial B, but that layout missed the 1.2 GHz slice budget check.
- The slices' registers are clocked ahead of the spine's by 16.7 ps at
  1.125 GHz and 14.5 ps at 1.2 GHz, not within the 10 ps the plan asks
  where the boundary paths allow it. The top's clock script drops its
  10 ps late aim once it delays the spine root, and its delay step (one
  BUFx2, about 22 ps) is coarser than the window (run 056, section 2).
- `mutant-equiv` is pending: the equivalence checker gives no answer on
  survivor 2 since the withheld mask was gated, also with the gates read
  as enables and with either other power-up rule (run 055, section 5).
  The sby proof of `mutant-proofs` proves it.
- In run 056's trial B, the slice budget check of flat timing read
  `scan_in`'s inside part about 35 ps longer than the slice's own timing
  of the same path: that slice's input buffer was a BUFx2 with 63 ps, and
  the check counts from the reference register's late arrival against
  the capture's early clock. Release 1.4's slices keep 20 ps in hand
  there, and the difference between the two measures is not explained.
- The proof of release 1.4's slice against release 1.3's at the ports was
  undecided (tools/README.rst, section 5.1), and the top was not tried;
  the locked bench and a trace comparison of every port stand as the
  evidence.
- The 1.125 GHz slice tree measures 180.8 ps against the typed 185.3, 0.5
  ps inside the check's limit.
- The slice's input FIFO entries load at the write pointer in every cycle,
  because their valid is an input pin that no gate enable may use; the
  spine holds the bus between requests. The ready map (512 flip-flops) and
  the ports' skid registers stay ungated for the same reason.
- The crossing from `rst_n` into `core_rst_n_q` is listed as `other`,
  which the sign-off takes on its reason alone.
- The layout mode of both levels leaves out setup from `scan_en` and
  `test_mode`, which neither sign-off mode times; the power check
  `scan_enable_static` backs it.
- No check reads the netlist for the rule that gate enables come only
  from registers; three gate conditions in the power checks are read
  from the design's own signals.
- The 1.2 GHz slice's own hold is +1.1 ps at SS (sign-off passes; flat
  hold +7.5 ps against the bar of +6.0).
- `make register-activity` needs the Python package `pywellen`, which CI
  does not install.
- Releases up to 1.2 carry an earlier bench, so a rebuild of them today
  fails the sign-off's lock item on the bench alone. They were signed off
  under the locks of their time.
- Still open from earlier releases: a `rst_n` pulse shorter than two edges
  can lose a request; the CI top proof runs with the glitch check off; the
  mode views keep the scan flip-flops' checks in the mode SDC files; the
  top's views have no driving cell; the sampled DRC windows; the SRAM
  estimates; the `ecc_slots` limits; the argued steps of the survivor-20
  proof and the undecided kinds 1 and 3.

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

Release 1.3 took 45 min 40 s and 46 min 19 s on 8 cores, side by side
(record [runs/050-release-1.3.rst](runs/050-release-1.3.rst)). Release
1.4's release runs took 2 h 12 min each, side by side and beside other
runs on 15 cores (run 055); its own checks now include the power checks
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
| `make ci` | what CI runs: bench and mutants, the power checks, synthesis, slice placement, the proofs of the slice's placed netlist and of the top's synthesis netlist against the RTL, early sign-off, floorplan checks, and the 1.2 GHz grade's slice placement with its early sign-off |
| `make sim` | every testbench run in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-final slice-views slice-mode-views top-final` | both levels to GDS, with the slice's timing views of the layout mode and of each sign-off mode |
| `make own-checks` | flat timing with the slice budget check, scan shift, SLVT share, utilization, clock tree, four-state and floorplan checks, the typed slice clock tree, the equivalence checker's proof of the routed top (`top-equiv`), and the proofs of the top's two mutants that no port test can show, each with its self-test |
| `make power-checks power-checks-selftest` | the power checks bound to the RTL in all twelve runs, in the simulator and in Verilator, and their 30 mutants |
| `make power-breakdown logic-power` | a sign-off run's power by level and the unit's logic power against its limit |
| `make register-activity` | each register group's load share in the workload run (needs `pywellen`) |
| `make clock-gating` | gates, the share of flip-flops behind them and their clock arrival against the ungated ones |
| `make handoff` | the hand-off files of both levels in `build/handoff`, with a manifest |
| `make signoff` | the release from a clean checkout: both levels to GDS, the slice's whole sign-off with the release bars, the own checks, the top's whole sign-off with the release bars, and the hand-off |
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
`make signoff` with no options. It takes about an hour on 8 cores.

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
