# Multihull-DBU

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 for a 1.125 GHz core clock, with a 1.2 GHz speed
grade of the same RTL in the same outline. Up to 256 engine
contexts arm one-shot monitors on 64-byte lines and sleep. Every line address
seen on the CXL.cache snoop channel and on four device-write ports is looked up
against 8,192 monitors held in 16 SRAMs, and a hit wakes its context through a
ready bitmap that hands one context per cycle to the engine scheduler. The unit
is four hardened slices (`dbu_slice`, two banks of two SRAMs each and a spill
buffer) around a north-south spine (`dbu_top`). Release 1.3 is revision B in
the RTL: it records the bank and set of the last corrected single-bit error
in `ECC_CORRECTED` and answers a core-side read during a core reset with
ERROR. Release 1.2 made the same change as a functional ECO on the routed
tops; release 1.3 lays out the top of both grades again from the RTL, on
the unchanged slices.

![Release 1.3's top at 1.125 GHz from its merged GDS: SRAMs in blue, the spine between the slices](doc/images/dbu_top_layout.png)

## Targets and results

Every figure of release 1.3 comes from its release runs, one `make signoff`
and one `make signoff GRADE=1200`, each in a fresh clone of commit 9758d60
(runs 050 and 051, record [runs/050-release-1.3.rst](runs/050-release-1.3.rst)).
Release 1.2's figures come from runs 047 and 048 (commit f62385a). Slack is
in ps, at SS for setup and at FF for hold, and each limit is the
specification's. The release's own bars against release 1.2 stand in the
second column where they are tighter than the specification's.

| Target | Limit | 1.3 at 1.125 GHz | 1.3 at 1.2 GHz | 1.2 at 1.125 GHz | 1.2 at 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at every level | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS | slice PASS, top PASS |
| Setup, slice / top / flat | WNS >= 0 at 888.8 or 833.3 ps; flat func >= +26.5 / +15.1 | +19.5 / +19.3 / +29.5 | +15.2 / +30.3 / +18.1 | +19.5 / +36.8 / +29.5 | +15.2 / +17.8 / +18.1 |
| Hold, slice / top / flat | WNS >= 0; flat >= +8.2 / +6.0 in both modes | +9.9 / +10.5 / +10.2 | +9.1 / +9.5 / +9.4 | +9.9 / +9.85 / +10.2 | +9.1 / +9.5 / +8.0 |
| Shift mode, flat setup / hold | WNS >= 0; hold as above | +99.6 / +10.2 | +44.9 / +9.4 | +104.6 / +10.2 | +80.9 / +8.0 |
| Sustained lookups, workload run | >= 4,500 per 1,000 cycles | 4,883 | 4,883 | 4,883 | 4,883 |
| Lookup accepted to wake offered | <= 9 cycles, spread 0 | 9 and 9 | 9 and 9 | 9 and 9 | 9 and 9 |
| Outline, top and slice | release's | 236.9 x 355.3 um, 95.85 x 174.42 um | the same | the same | the same |
| Slice DEF | byte-equal to 1.0.1 / 1.1 | 581e4511... | 8f17ecb4... | 581e4511... | 8f17ecb4... |
| Spine cells, routed (synthesis) | recorded | 35,882 (20,394) | 36,810 (20,852) | 35,812 by ECO (revision A 35,615) | 35,211 by ECO (revision A 34,992) |
| Spine core chains | lengths differ by at most 1, same parity, every chain shifts | 4 x 1,663, all 21 chains shift | 4 x 1,663, all 21 chains shift | 4 x 1,663 | 4 x 1,663 |
| Slice tree, typed / measured | within 5 ps | 143.7 / 143.7 | 130.0 / 133.2 | -- | 145.0 / 130.0 (open) |
| SLVT share, slice / whole unit | <= 35%; unit at most +1 point | 9.6% / 10.8% | 15.2% / 16.0% (+0.7) | 9.6% / 10.9% | 15.2% / 15.3% |
| Static IR drop, top VDD / VSS | 2% of 0.7 V (slice 1%); at most +0.05 points | 1.16% / 1.24% (+0.035 VDD) | 1.20% / 1.18% | 1.12% / 1.33% | 1.31% / 1.46% |
| Workload power at TT | at most +1% | 146.22 mW (+0.29%) | 153.00 mW (+0.02%) | 145.80 mW | 152.97 mW |
| Mutants of the top's RTL | at least 85%, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines / branches | at least 90% | 100% / 99.2% | 100% / 99.2% | 100% / 99.2% | 100% / 99.2% |
| Gate-level runs | all pass | 24 of 24 at each level | 24 of 24 | 24 of 24 | 24 of 24 |
| Own checks | pass, `signoff/pending` empty | 23 of 23, `signoff/pending` empty | 23 of 23, `signoff/pending` empty | 22 of 22 | 23 of 24, `slice-tree-estimate` open |

The top's two mutant survivors of the default draw (2 and 20) are proved
equivalent by `make mutant-proofs` (the verification plan, section 6). The
second draw (`--seed 2`) now catches all 30 and 20, survivor 15 included,
by the bench's check of the core reset's release edge (the interface
specification, section 5.1).

## Status

Release 1.3 is **signed off** in both grades: each release run ends in
SIGNOFF PASS at both levels under the release bars, every own check
passes, `signoff/pending` is empty, and every bar against release 1.2 is
met (runs 050 and 051, commit 9758d60, 45 min 40 s and 46 min 19 s side by
side, both exit 0). The slices' DEF files equal releases 1.0.1 and 1.1
byte for byte, and the tops' equal those of run 049.

A CI dry run in a fresh clone of commit 9758d60 with an empty `HOME`
printed `ci: 17 passed, 0 failed` in 7 min 8 s.

Closed in release 1.3:
- `rtl/` and `tb/` hold revision B: revision A with release 1.2's two
  patches applied, and nothing else in the RTL (`diff -r` against release
  1.2's patched copy is empty). The bench keeps its twelve runs and adds
  the core reset's release edge. The ECO stage, its patches,
  configurations and CI lanes left the tree (commit 4feefbd).
- Both grades' tops laid out again from revision B's netlist with the
  grade's unchanged slices, whose DEF files equal releases 1.0.1
  (581e4511...) and 1.1 (8f17ecb4...) byte for byte.
- The slice budget table is one file, `constraints/slice_budgets.tcl`,
  which both SDCs source. Each grade's top layout holds the slice pins to
  that grade's budgets, with the slice clock tree measured on the grade's
  routed slice (143.7 and 130.0 ps). `slice-tree-estimate` passes in both
  grades.
- The equivalence checker proves each grade's routed top netlist equal to
  revision B's synthesis (`make top-equiv`), and CI proves the top's
  synthesis netlist equal to revision B's RTL (`make equiv-top-rtl`).
- The slice's timing views for `func` and `shift` at SS, TT and FF, each
  in a session of its own, with their SDC, are in the hand-off with a
  checksum each in its manifest.
- The kit offers one set of extraction rules
  (`platforms/asap7/rcx_patterns.rules`, one corner), so the three SPEF
  corners of both levels use that one set.
- Survivor 15 of the second mutant draw is caught.
- Everything closed in releases 1.0.1, 1.1 and 1.2.

Open, and known weaknesses:
- The slices' registers are clocked before the spine's at SS by 40.5 ps
  at 1.125 GHz and 5.7 ps at 1.2 GHz (the mean of each). The top's clock
  script, unchanged, aims each slice pin at the spine's mean less the
  largest insertion in the slice's view and adds delay buffers only while
  a pin is early, so the 1.2 GHz pins overshot by about 20 ps. The offset
  is kept, and flat timing and the budget check pass with it (the
  integration notes, section 5.2).
- At 1.2 GHz the delay buffers slow the slice clock pins' edge to 32 to
  34 ps, which lengthens the slice's tree to 133.2 ps against the typed
  130.0 ps, inside the check's 5 ps.
- The top's own setup at 1.125 GHz (+19.3 ps) sits on a port path with a
  fixed budget, 17.5 ps below release 1.2's; flat timing, which the bars
  name, gives up nothing.
- A `rst_n` pulse shorter than two `clk` edges can leave a ready output
  high in the cycle after the release while the port is still in reset,
  and a request taken then is lost. The interface specification requires
  the two-edge minimum, and the design does not enforce it.
- The bench does not release `rst_n` inside the synchronizer's recovery
  time, and checks `CORE_READY`'s timing only loosely (the verification
  plan, section 5).
- The CI proof of the top's synthesis runs with the glitch check off,
  which was undecided with two clocks.
- The flat shift setup at 1.2 GHz fell from +80.9 to +44.9 ps, on the
  path from `rst_n` through the ready gate to `dw2_ready`, which is bound
  to one functional period in every mode. No bar covers it, and its
  placement was not looked into.
- The slice budgets of each grade rest on two routed tops of its first
  release, and the 1.2 GHz grade's `scan_in` group on an earliest change
  of 20 ps that the flat check, not the top's flow, holds.
- The slice's mode views leave out the scan flip-flops' checks on the data
  pin that the mode does not select, which the mode SDC files and sign-off
  still time (Integration Notes, section 10.1).
- The top's timing views are still written without any driving cell.
- The design rule deck of the sign-off checks a sample of windows (36 of 180
  on the slice, 173 of 864 on the top).
- The SRAM's timing (typical view, derated 10%) and power (3 mW) are
  estimates.
- The floorplan check's utilization item was changed to the specification's
  definition (netlist cells and SRAMs) in release 1.0.
- The `ecc_slots` run corrupts slots only while the unit is idle and injects
  no error of three or more bits.
- Two steps of the proof of the top's survivor 20 are argued, not proved, and
  the proofs cover no cycle before reset (the verification plan, section
  6.5). The equivalence checker gave no answer on the reads of kinds 1 and 3.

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

Release 1.3 took 45 min 40 s and 46 min 19 s on 8 cores, side by side
(record [runs/050-release-1.3.rst](runs/050-release-1.3.rst)). From release
1.3 on, the tree holds no ECO stage: release 1.2 and earlier are rebuilt
from their own commits by the commands above.

## Building

The sign-off command `signoff` is required; it judges what the project builds.
The synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench and mutants, synthesis, slice placement, the proofs of the slice's placed netlist and of the top's synthesis netlist against the RTL, early sign-off, floorplan checks, and the 1.2 GHz grade's slice placement with its early sign-off |
| `make sim` | every testbench run in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-final slice-views slice-mode-views top-final` | both levels to GDS, with the slice's timing views of the layout mode and of each sign-off mode |
| `make own-checks` | flat timing with the slice budget check, scan shift, SLVT share, utilization, clock tree, four-state and floorplan checks, the typed slice clock tree, the equivalence checker's proof of the routed top (`top-equiv`), and the proofs of the top's two mutants that no port test can show, each with its self-test |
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

- [doc/plan.rst](doc/plan.rst): the specification with its pipeline, floorplan and clocking, revision B's ECO (section 6) and release 1.3 (section 7)
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place and connect the unit
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): the testbench runs and the design's assertions
- [doc/models.rst](doc/models.rst): the protocol and pipeline models
- [doc/constraints.rst](doc/constraints.rst): port budgets of both levels and exceptions
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, drop analysis and scan
- [runs/](runs/runs.rst): a record of each run that decided something
