# Multihull-DBU

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 for a 1.125 GHz core clock, with a 1.2 GHz speed
grade of the same RTL in the same outline. Up to 256 engine
contexts arm one-shot monitors on 64-byte lines and sleep. Every line address
seen on the CXL.cache snoop channel and on four device-write ports is looked up
against 8,192 monitors held in 16 SRAMs, and a hit wakes its context through a
ready bitmap that hands one context per cycle to the engine scheduler. The unit
is four hardened slices (`dbu_slice`, two banks of two SRAMs each and a spill
buffer) around a north-south spine (`dbu_top`). Release 1.2 is revision B of
both grades: it records the bank and set of the last corrected single-bit
error in `ECC_CORRECTED`, made as a functional ECO on the routed tops of
releases 1.0.1 and 1.1.

![Revision B's top from its merged GDS: SRAMs in blue, cells and wiring up to M3 dimmed, and the 256 cells that the ECO added marked white](doc/images/dbu_top_revb.png)

## Targets and results

Every figure of release 1.2 comes from its release runs, one `make signoff`
and one `make signoff GRADE=1200`, each in a fresh clone of commit f62385a
(runs 047 and 048, record [runs/047-release-1.2.rst](runs/047-release-1.2.rst)).
Release 1.0.1's figures come from runs 036 and 037 (commit 7f292ac) and
release 1.1's from runs 042 and 043 (commit fd9b18f). Slack is in ps, at SS
for setup and at FF for hold, and each limit is the specification's.

| Target | Limit | 1.2 at 1.125 GHz | 1.2 at 1.2 GHz | 1.0.1 (1.125 GHz) | 1.1 (1.2 GHz) |
|---|---|---|---|---|---|
| Sign-off, release bars | SIGNOFF PASS at every level | slice PASS, top PASS | slice PASS, top PASS | PASS, PASS | PASS, PASS |
| Setup, slice / top / flat | WNS >= 0 at 888.8 or 833.3 ps | +19.5 / +36.8 / +29.5 | +15.2 / +17.8 / +18.1 | +19.5 / +37.9 / +29.5 | +15.2 / +17.6 / +18.1 |
| Hold, slice / top / flat | WNS >= 0 | +9.9 / +9.85 / +10.2 | +9.1 / +9.5 / +8.0 | +9.9 / +9.9 / +9.3 | +9.1 / +9.5 / +8.2 |
| Shift mode, flat setup / hold | WNS >= 0 | +104.6 / +10.2 | +80.9 / +8.0 | +105.9 / +9.3 | +83.3 / +8.2 |
| Sustained lookups, workload run | >= 4,500 per 1,000 cycles | 4,883 | 4,883 | 4,883 | 4,883 |
| Lookup accepted to wake offered | <= 9 cycles, spread 0 | 9 and 9 | 9 and 9 | 9 and 9 | 9 and 9 |
| Outline, top and slice | release's | 236.9 x 355.3 um, 95.85 x 174.42 um | the same | the same | the same |
| Cells added / moved / removed | at most 400 / 0 / fillers only | 197 / 0 / 0 (256 with fillers) | 219 / 0 / 0 (267 with fillers) | -- | -- |
| Nets routed again | touched nets only | 439 | 423 | -- | -- |
| Spine core chains | lengths differ by at most 1, every chain shifts | 4 x 1,663, all 21 chains shift | 4 x 1,663, all 21 chains shift | 4 x 1,657 | 4 x 1,657 |
| SLVT share, slice / whole unit | <= 35% | 9.6% / 10.9% | 15.2% / 15.3% | 9.6% / 10.9% | 15.2% / 15.3% |
| Static IR drop, top VDD / VSS | 2% of 0.7 V (slice 1%) | 1.12% / 1.33% | 1.31% / 1.46% | 1.12% / 1.33% | 1.31% / 1.46% |
| Workload power at TT | reported | 145.80 mW | 152.97 mW | 145.77 mW | 152.93 mW |
| Mutants of the top's RTL | at least 85%, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines / branches | at least 90% | 100% / 99.2% | 100% / 99.2% | pass | pass |
| Gate-level runs | all pass | 24 of 24 at each level | 24 of 24 | 24 of 24 | 24 of 24 |
| Own checks | pass | 22 of 22 | 23 of 24, `slice-tree-estimate` open | pass | 19 of 19 |

The top's two mutant survivors (2 and 20) lie in modules that revision B does
not change and are proved equivalent by `make mutant-proofs` (the
verification plan, section 6). The ECO's own figures (cells by kind, fillers,
timing before and after by mode and corner) are in
[runs/044-revb-eco.rst](runs/044-revb-eco.rst).

## Status

Release 1.2 at 1.125 GHz is **signed off**: both levels end in SIGNOFF PASS
with the release bars and every own check passes (run 047). Release 1.2 at
1.2 GHz ends in SIGNOFF PASS at both levels (run 048), but it is **not signed
off**, because one own check added in this release fails and is listed in
[signoff/pending](signoff/pending): the 1.2 GHz top's layout-mode SDC types
the slice's clock tree as 145.0 ps, and the routed slice of release 1.1
measures 130.0 ps (limit 5 ps). The figure steers only the grade's top
layout, which revision B keeps byte-equal to release 1.1, so it stays until
that top is laid out again. Flat timing and the slice budget check pass on it
(the verification plan, section 7.1).

Both start layouts were rebuilt by make from the frozen scripts in clean
clones, with DEF files equal to the releases' byte for byte (1.125 GHz slice
581e4511..., top 307ce2d8...; 1.2 GHz slice 8f17ecb4..., top 978369d8...),
and the ECO gave the same DEF in every clone (a5f4936e... and 046e66df...).
The RTL and testbench of revision A are locked; revision B's changes are the
patches in [eco/revb](eco/revb), which make applies to a copy in the build
folder.

A CI dry run in a fresh clone of commit cf921bb with an empty `HOME` printed
`ci: 17 passed, 0 failed` in 10 min 26 s, with revision B's bench and mutants
in both grades (`function-revb`, `function-revb-1200`) in its lanes.

Closed:
- Revision B's specification (the interface specification's revision
  column, sections 3.6, 5.1, 5.2 and 6), its plan (the plan, section 6) and
  the review findings B1 to B5 with their tests
  ([doc/design_review.rst](doc/design_review.rst), section 3).
- The RTL patch, the patched testbench (twelve runs, with the record in
  every bank, banks correcting together, a read correcting both SRAMs
  counted once, and the reset cases), and the ECO as a scripted stage on
  each grade's rebuilt routed top, with its own sign-off configuration
  (`signoff/dbu_top-revb.toml`, frozen table and goals).
- The equivalence checker's proof of each ECO'd netlist against the patched
  RTL's synthesis (`make eco-equiv`), in the own checks.
- Each grade's slice held to its own SDC's floors by a sign-off file of the
  grade (`signoff/dbu_slice.grade*.toml`).
- Everything closed in releases 1.0.1 and 1.1: specification, protocol
  models, both levels of both grades to GDS, port budgets, power grid,
  hand-off views and integration notes.

Open, and known weaknesses:
- `slice-tree-estimate` at 1.2 GHz, as above.
- The router changed 93 (1.125 GHz) and 64 (1.2 GHz) nets beyond those that
  the ECO touched, some of them clock nets; the sign-off counts 439 and 423
  nets routed again. Holding the other nets was not built. The top's setup at
  1.125 GHz is 1.1 ps below release 1.0.1's, on a port path that the ECO does
  not touch.
- The ECO's isolation buffers (37 and 56) follow a rule of thumb, more than
  three new loads or loads more than 15 um away, and are likely more than
  needed.
- Revision B's second mutant draw (`--seed 2`) leaves survivor 15,
  `u_core_reset_sync.meta_q` stuck at 1, which releases the core reset one
  edge early; no run measures the release to the edge.
- The design rule deck of the sign-off checks a sample of windows (36 of 180
  on the slice, 173 of 864 on the top).
- The slices' registers are clocked before the spine's at SS, about 34 ps
  at 1.125 GHz and 36.5 ps at 1.2 GHz; flat timing meets with both, and the
  offset is kept because it favours the slice outputs (the integration
  notes, section 5.1).
- In the 1.125 GHz grade the top's flow does not see the slice budgets; only
  the flat check guards them. The 1.2 GHz grade's slice budgets rest on two
  routed tops, and its `scan_in` group on an earliest change of 20 ps that
  the flat check, not the top's flow, holds.
- The timing views are written in the layout mode, with `scan_en` free, and
  the SPEF files of the three corners come from one set of extraction rules.
- The SRAM's timing (typical view, derated 10%) and power (3 mW) are
  estimates.
- The floorplan check's utilization item was changed to the specification's
  definition (netlist cells and SRAMs) in release 1.0.
- The `ecc_slots` run corrupts slots only while the unit is idle and injects
  no error of three or more bits. Revision A's locked bench never leaves
  errors in two slots of one set, so the `COUNT6` rule for such a read is
  tested on revision B only.
- Two steps of the proof of the top's survivor 20 are argued, not proved, and
  the proofs cover no cycle before reset (the verification plan, section
  6.5). The equivalence checker gave no answer on the reads of kinds 1 and 3.

## Releases

A release is named by the commit on which its release runs were made. The
commits after it add only records and documents. The releases are listed
below, and in [runs/runs.rst](runs/runs.rst), section 2.

| Release | Commit | Runs | Slice | Top | Release bars |
|---|---|---|---|---|---|
| 1.0 | 7a0caf8 (inputs of c0034ef) | 032, 033 | SIGNOFF PASS | SIGNOFF PASS | passed later on its databases (runs 034, 035) |
| 1.0.1 | 7f292ac | 036, 037 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels |
| 1.1 (1.2 GHz grade) | fd9b18f | 042, 043 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels |
| 1.2 (revision B, 1.125 GHz) | f62385a | 047 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels, own checks pass |
| 1.2 (revision B, 1.2 GHz) | f62385a | 048 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels, one own check open |

Release 1.2 is built by these commands in a fresh clone of f62385a, with
`build` an empty folder or a link to one:

    make signoff              # 1.125 GHz: release 1.0.1's layouts, then the ECO
    make signoff GRADE=1200   # 1.2 GHz: release 1.1's layouts, then the ECO

They took 53 and 55 minutes on 8 cores, side by side, and ended with exit 0
(record [runs/047-release-1.2.rst](runs/047-release-1.2.rst)). Releases 1.0.1 and 1.1 stay buildable from the same tree, revision
A as they were signed off:

    make signoff-reva              # release 1.0.1
    make signoff-reva GRADE=1200   # release 1.1

The grade's run then ends with `slice-tree-estimate` open, as above. Each
release also stays buildable from its own commit with `make signoff`
(`make signoff GRADE=1200` for 1.1).

## Building

The sign-off command `signoff` is required; it judges what the project builds.
The synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench and mutants, synthesis, slice placement, equivalence, early sign-off, floorplan checks, the 1.2 GHz grade's slice placement with its early sign-off, and revision B's bench and mutants in both grades |
| `make sim` | every testbench run in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-final slice-views top-final` | both levels to GDS, with the slice's timing views |
| `make own-checks` | flat timing with the slice budget check, scan shift, SLVT share, utilization, clock tree, four-state and floorplan checks, and the equivalence checker's and SymbiYosys's proofs of the top's two mutants that no port test can show, each with its self-test; with `GRADE=1200` also the typed slice clock tree of the top's SDC |
| `make function-revb` | revision B's bench and mutants on the patched sources (`make eco-sources`), under `signoff/dbu_top-revb.toml` |
| `make eco-equiv eco-equiv-selftest` | the equivalence checker's proof of the ECO'd top's netlist against the patched RTL's synthesis, and its self-test |
| `make handoff` | the hand-off files of both levels in `build/handoff`, with a manifest |
| `make signoff` | release 1.2 from a clean checkout: both levels of the grade's release to GDS, the slice's whole sign-off with the release bars, the ECO, the own checks and the whole sign-off of the ECO'd top with the release bars, and its hand-off |
| `make signoff-reva` | releases 1.0.1 and 1.1 (with `GRADE=1200`) as they were signed off, revision A |
| `make signoff-record` | the slice's and the ECO'd top's whole sign-off writing `runs/signoff.csv`, which a release run only compares with, as the sign-off requires (`signoff-record-reva` for revision A) |
| `make eco-own-checks eco-handoff eco-image` | the own checks, the hand-off files and the picture of the ECO'd top |
| `make doc-tables layout-image` | the documents' generated pin and cell tables, and the picture above |
| `make eco-synth eco-delta` | revision B: synthesis of the patched RTL, the equivalence reference, and of the delta module `eco/revb/dbu_revb_delta.sv` |
| `make eco-stage eco-final` | revision B's ECO on the routed top in `build/eco`: the delta's cells in filler sites, scan, routing of the touched nets, hold repair, then DEF, netlist, SPEF, merged GDS and `build/eco/reports/revb_eco.rpt` |
| `make eco-check eco-scan-sim eco-selftest` | the ECO result's floorplan check and scan shift simulation, and the self-test of the stage and its report |

Every command takes `GRADE=1200` to build, check and sign off the 1.2 GHz
grade instead, in `build/g1200` and under the sign-off names `dbu_slice-1200`,
`dbu_top-1200` and `dbu_top-revb-1200` (`-D grade=1200 -D suffix=-1200
-D build=build/g1200`).
The grade differs in its SDC period and slice budget table, its design
descriptions (`design-1200.json`, `designs/dbu_slice-1200.json`), the
settings in `flow/*/grade_1200.mk` and its slice ECO; `GRADE=1125`, the
default, is the 1.125 GHz grade, whose layouts are release 1.0.1's.

Build products go to `build/`, which may be a link to a cache folder. Every
step takes the release run's thread and job counts by default (layout and
synthesis 8 threads, sign-off 5 jobs for the slice and 8 for the top), set
at the top of the [Makefile](Makefile), because a layout repeats exactly
only at the thread count that built it. A release is therefore rebuilt by
`make signoff` with no options. It takes about an hour on 8 cores.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its pipeline, floorplan and clocking, and revision B's ECO (section 6)
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place and connect the unit
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): the testbench runs and the design's assertions
- [doc/models.rst](doc/models.rst): the protocol and pipeline models
- [doc/constraints.rst](doc/constraints.rst): port budgets of both levels and exceptions
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, drop analysis and scan
- [runs/](runs/runs.rst): a record of each run that decided something
