# Multihull-DBU

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 for a 1.125 GHz core clock. Up to 256 engine
contexts arm one-shot monitors on 64-byte lines and sleep. Every line address
seen on the CXL.cache snoop channel and on four device-write ports is looked up
against 8,192 monitors held in 16 SRAMs, and a hit wakes its context through a
ready bitmap that hands one context per cycle to the engine scheduler. The unit
is four hardened slices (`dbu_slice`, two banks of two SRAMs each and a spill
buffer) around a north-south spine (`dbu_top`).

![Top level, placed](doc/images/dbu_top_placed.png)

## Targets and results

Each figure names the run that made it (records in [runs/](runs/runs.rst)) and
the commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps, WNS >= 0 | slice +26 ps routed (sign-off); top -8.2 ps placed | slice-full; 004, 9f8ada7 |
| Sustained lookups, workload run | >= 4,500 per 1,000 cycles | 4,883 | bench, 9f8ada7 |
| Lookup accepted to wake offered, every port and bank | <= 9 cycles, spread 0 | 9, spread 0 | bench, 9f8ada7 |
| Slice cells | about 24,000 | 23,854 (SPILL_DEPTH 23) | 001, 6f366d4 |
| Spine cells | about 16,000 | 20,379 | 001, 94b3070 |
| Outline | about 2 wide by 3 tall | 236.9 x 355.3 um | 002 |
| Slice starting utilization | 56% | 57.8% | 002 |
| Channel between slices | <= 10 um | 4.32 um | 002 |
| SLVT share | <= 35% of cells | slice 15.7%, top 12.9% | 002 |
| Static IR drop | slice 1%, top 2% | slice 1.42% | slice-full |

## Status

The design is **not signed off**. What is closed and what is open is listed in
[signoff/pending](signoff/pending) and below.

Closed:
- Specification, review record and the two protocol models.
- Full RTL of both levels, the testbench with its reference model, all eleven
  runs passing, the throughput and latency goals.
- Constraints of both modes, synthesis of both levels, placement of both
  levels on the designed floorplans.

Open:
- Mutant score of the testbench (20 of 30 at the first run).
- Routing, views and the sign-off of the top; flat timing across the levels.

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
| `make slice-place top-place` | floorplan and placement of both levels |
| `make signoff` | every level from a clean checkout to GDS and the whole sign-off |

Build products go to `build/`, which may be a link to a cache folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its pipeline, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [doc/models.rst](doc/models.rst): the protocol and pipeline models
- [doc/constraints.rst](doc/constraints.rst): budgets and exceptions
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, power grid and scan
