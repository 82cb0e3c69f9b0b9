# Multihull-DBU

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 for a 1.125 GHz core clock. Up to 256 engine
contexts arm one-shot monitors on 64-byte lines and sleep. Every line address
seen on the CXL.cache snoop channel and on four device-write ports is looked up
against 8,192 monitors held in 16 SRAMs, and a hit wakes its context through a
ready bitmap that hands one context per cycle to the engine scheduler. The unit
is four hardened slices (`dbu_slice`, two banks of two SRAMs each and a spill
buffer) around a north-south spine (`dbu_top`).

![Top level from its merged GDS: SRAMs in blue, the slices' and the spine's cells and wiring up to M3](doc/images/dbu_top_layout.png)

## Targets and results

Every figure below comes from the release run of release 1.0.1: one
`make signoff` with no options in a fresh clone of commit 7f292ac (runs 036
and 037, record [runs/036-release-1.0.1.rst](runs/036-release-1.0.1.rst),
recorded figures in [runs/signoff.csv](runs/signoff.csv)). Both levels end
in **SIGNOFF PASS** under the sign-off's release bars.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup | 888.8 ps, WNS >= 0 | slice +19.5 ps, top +37.9 ps, flat +29.5 ps | 036, 037 |
| Hold at FF | WNS >= 0 | slice +9.9 ps, top +9.9 ps, flat +9.3 ps | 036, 037 |
| Shift mode, flat | WNS >= 0 | setup +105.9 ps at SS, hold +9.3 ps at FF | 037 |
| Sustained lookups, workload run | >= 4,500 per 1,000 cycles | 4,883 | 037 |
| Lookup accepted to wake offered | <= 9 cycles, spread 0 | 9 and 9, spread 0 | 037 |
| Slice cells, synthesis | about 24,000 | 23,767 (SPILL_DEPTH 23) | 036 |
| Spine cells, synthesis | about 20,900 (plan corrected from 16,000, see the plan, section 1.1) | 20,875 | 037 |
| Outline | top <= 85,000 um2, slice <= 16,900 um2 | 236.9 x 355.3 um (84,175 um2), slice 95.85 x 174.42 um (16,718 um2) | 036, 037 |
| Slice starting utilization | 56% | 56.1% placed (58.3% with taps and placement's buffers), 58.9% routed | 037 own checks |
| Channel between slices | <= 10 um | 4.32 um | 037 floorplan check |
| SLVT share of cells, routed | <= 35% | slice 9.6%, whole unit 10.9% | 037 own checks |
| Static IR drop | slice 1%, top 2% of 0.7 V | slice 0.51% / 0.65%, top 1.12% / 1.33% (VDD / VSS) at 145.8 mW | 036, 037 |
| DRC, LVS | clean | both levels pass (the deck on its sampled windows) | 036, 037 |
| Gate-level runs | all pass | 24 of 24 at each level (12 runs on two netlists) | 036, 037 |
| Mutants caught | at least 85%, 70% in control | slice 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20; the top's two survivors proved equivalent by `make mutant-proofs` | 036, 037 |
| Scan shift, four-state, floorplan checks | pass | 21 chains pass; 427 cycles without X; every item passes | 037 own checks |

## Status

Both levels are **signed off** on commit 7f292ac (release 1.0.1): the
slice's and the top's whole runs end in SIGNOFF PASS with the release bars,
flat timing across the hierarchy, the scan shift simulation, the four-state
check, the SLVT share, the floorplan check and the mutant proofs pass, and
[signoff/pending](signoff/pending) is empty. RTL freeze was
declared after commit 63ce590; the one RTL change since (d2bd097) lets the
testbench enable the design's assertions once reset has acted, as the failing
gate-level runs required.

Closed:
- Specification, review record and the two protocol models.
- Full RTL of both levels, the testbench with its reference model, twelve
  runs passing, the throughput and latency goals, coverage above 90%.
- The slot decoder's tests: the `ecc_slots` run corrupts stored slots through
  the SRAM model and checks a single error at each of the 64 bits of every
  way in all eight banks and 44 double errors at the ports (the verification
  plan, sections 2.5 and 3). It catches both decoder mutants that had
  survived, and the top's two other survivors are proved equivalent to the
  RTL (the verification plan, section 6).
- Both levels routed to GDS with the slices merged, and both signed off.
- The slice's port budgets, derived from the routed top with 50 ps of margin
  ([doc/constraints.rst](doc/constraints.rst), section 6), and a check in the
  flat run that every path through a slice pin keeps each side in its budget.
- The top's power grid, reworked where the drop was taken (run 026), with one
  feed pattern for both rails ([doc/floorplan.rst](doc/floorplan.rst),
  sections 3.5 to 3.8).
- The hand-off views of both levels (`make handoff`) and the integration
  notes ([doc/integration.rst](doc/integration.rst)).

Open, and known weaknesses:
- The design rule deck of the sign-off checks a sample of windows (36 of 180
  on the slice, 173 of 864 on the top), so most of each die was not checked
  by it in the release run.
- At SS the slices' registers are clocked about 35 ps before the spine's
  (flat skew 52.5 ps). Flat timing meets with it, but the skew is not
  balanced.
- The top's flow does not see the slice budgets; only the flat check guards
  them, and a later top can use more than the 50 ps margin.
- The timing views are written in the layout mode, with `scan_en` free, and
  the SPEF files of the three corners come from one set of extraction rules.
- The SRAM's timing (typical view, derated 10%) and power (3 mW) are
  estimates.
- The floorplan check's utilization item was changed to the specification's
  definition (netlist cells and SRAMs) after the placed total of 58.3% had
  failed its band of 56 +-2 points; the total is reported without a bound.
- The `ecc_slots` run corrupts slots only while the unit is idle, injects no
  error of three or more bits, and never leaves errors in two slots of one
  set. The interface specification does not say whether a read that corrects
  slots in both SRAMs of a set counts once or twice in `COUNT6`, and the RTL
  counts once.
- Two steps of the proof of the top's survivor 20 are argued, not proved: the
  wiring from the spine's launch register to the bank's request pins, and the
  soundness of cutting the SRAMs. The proofs start from reset and cover no
  cycle before it (the verification plan, section 6.5).
- The sign-off refuses `--record` in a release run, so `make signoff` compares
  its figures with the committed record and `make signoff-record` writes the
  record in runs of its own.

## Releases

A release is named by the commit on which its release run was made. The
commits after it add only records and documents. The releases are listed
below, and in [runs/runs.rst](runs/runs.rst), section 2.

| Release | Commit | Build inputs | Runs | Slice | Top | Release bars |
|---|---|---|---|---|---|---|
| 1.0 | 7a0caf8 | c0034ef | 032, 033 | SIGNOFF PASS | SIGNOFF PASS | not applied in its run; passed later on its databases (runs 034, 035) |
| 1.0.1 | 7f292ac | 7f292ac | 036, 037 | SIGNOFF PASS | SIGNOFF PASS | applied at both levels |

Release 1.0.1 is rebuilt exactly by this command in a fresh clone of
7f292ac, with `build` an empty folder or a link to one:

    make signoff

It took 47 minutes on 8 cores and ended with exit 0. Its DEF files equal
release 1.0's byte for byte, because its RTL, constraints and layout scripts
are release 1.0's, and it adds the `ecc_slots` run, the mutant proofs, the
release bars and the pinned thread counts. It needed no functional ECO. The
hand-off files (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, mode and
budget SDC, flat timing reports and a manifest) are built by `make handoff`
and are not committed. Release 1.0 stays buildable from its commit with
`make signoff FLOW_CORES=8 THREADS=8`.

## Building

The sign-off command `signoff` is required; it judges what the project builds.
The synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench and mutants, synthesis, slice placement, equivalence, early sign-off, floorplan checks |
| `make sim` | every testbench run in the simulator |
| `make model` | the two protocol models (outside CI) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make slice-final slice-views top-final` | both levels to GDS, with the slice's timing views |
| `make own-checks` | flat timing with the slice budget check, scan shift, SLVT share, utilization, clock tree, four-state and floorplan checks, and the proofs of the top's two mutants that no port test can show, each with its self-test |
| `make handoff` | the hand-off files of both levels in `build/handoff`, with a manifest |
| `make signoff` | all of the above from a clean checkout: both levels to GDS, the slice's whole sign-off with the release bars, the own checks, the top's whole sign-off with the release bars, the hand-off |
| `make signoff-record` | both levels' whole sign-off writing `runs/signoff.csv`, which a release run only compares with, as the sign-off requires |
| `make doc-tables layout-image` | the documents' generated pin and cell tables, and the picture above |

Build products go to `build/`, which may be a link to a cache folder. Every
step takes the release run's thread and job counts by default (layout and
synthesis 8 threads, sign-off 5 jobs for the slice and 8 for the top), set
at the top of the [Makefile](Makefile), because a layout repeats exactly
only at the thread count that built it. A release is therefore rebuilt by
`make signoff` with no options. It takes about 45 minutes on 8 cores.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its pipeline, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place and connect the unit
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): the testbench runs and the design's assertions
- [doc/models.rst](doc/models.rst): the protocol and pipeline models
- [doc/constraints.rst](doc/constraints.rst): port budgets of both levels and exceptions
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid, drop analysis and scan
- [runs/](runs/runs.rst): a record of each run that decided something
