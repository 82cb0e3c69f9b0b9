# Multihull-DBU

Multihull-DBU is the monitor-and-wait doorbell unit of a CXL-attached
accelerator, built in ASAP7 for a 1.125 GHz core clock. Up to 256 engine
contexts arm one-shot monitors on 64-byte lines and sleep. Every line address
seen on the CXL.cache snoop channel and on four device-write ports is looked up
against 8,192 monitors held in 16 SRAMs, and a hit wakes its context through a
ready bitmap that hands one context per cycle to the engine scheduler. The unit
is four hardened slices (`dbu_slice`, two banks of two SRAMs each and a spill
buffer) around a north-south spine (`dbu_top`).

![Top level, routed](doc/images/dbu_top_routed.png)

## Targets and results

Each figure names the run that made it and the commit of its inputs. Runs
S-slice and S-top are the whole sign-off runs of both levels on commit
90985cf (reports under `build/signoff/slice-full` and `build/signoff/top-full`,
figures in [runs/signoff.csv](runs/signoff.csv)); records of earlier runs are
in [runs/](runs/runs.rst).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, setup | 888.8 ps, WNS >= 0 | slice +39.7 ps, top +15.2 ps, flat +13.4 ps | S-slice, S-top, flat timing; 90985cf |
| Hold at FF | WNS >= 0 | slice +18.6 ps, top +10.2 ps, flat +10.3 ps | S-slice, S-top, flat timing; 90985cf |
| Shift mode, flat | WNS >= 0 | setup +80.9 ps at SS, hold +10.3 ps at FF | flat timing; 90985cf |
| Sustained lookups, workload run | >= 4,500 per 1,000 cycles | 4,883 | S-top bench; 90985cf |
| Lookup accepted to wake offered | <= 9 cycles, spread 0 | 9 and 9, spread 0 | S-top bench; 90985cf |
| Slice cells, first synthesis | about 24,000 | 23,854 (SPILL_DEPTH 23) | S-slice; 90985cf |
| Spine cells, first synthesis | about 16,000 | 20,875 | S-top; 90985cf |
| Outline | about 2 wide by 3 tall | 236.9 x 355.3 um (84,175 um2) | S-top; 90985cf |
| Slice starting utilization | 56% | 57.8% | 002 |
| Channel between slices | <= 10 um | 4.32 um | 002 |
| SLVT share of cells, routed | <= 35% | slice 11.4%, top with slices 11.7% | make vt-share; 90985cf |
| Static IR drop | slice 1%, top 2% | slice passes; top VDD 6.95%, VSS 2.52% (147.1 mW) | S-slice, top-ir; 90985cf |
| DRC, LVS | clean | both levels pass | S-slice, S-top; 90985cf |
| Mutants caught | at least 85% | top passes both items; slice passes | S-top, S-slice; 90985cf |

## Status

The design is **not signed off**. RTL freeze is declared: after commit
63ce590 an RTL change needs a reason from a report, a review or a failing
test (the one since, 69d9492, removes an assertion that fired in gate-level
runs and leaves the netlist unchanged). Open items stand in
[signoff/pending](signoff/pending).

Closed:
- Specification, review record and the two protocol models.
- Full RTL of both levels, the testbench with its reference model, eleven
  runs passing, the throughput and latency goals, coverage above 90%.
- Both levels routed to GDS with the slices merged, the slice's hand-off
  views (LEF, Liberty at SS, TT and FF each written in a session of its own,
  netlist, SPEF, SDC), flat timing across the hierarchy in both modes.
- Whole sign-off of the slice: SIGNOFF PASS (S-slice rerun on 90985cf, 27
  checks passed).
- Scan shift simulation of the routed netlists: every one of the 21 chains
  passes its pattern at the length of the scan reports (`make scan-sim`).

Open:
- Gate-level simulation of the top fails: immediate assertions in the bank
  (`rtl/dbu_bank.sv`, the one-hot match checks) fire from random register
  starts before the reset has acted, as the request FIFO's did. The netlist
  is not at fault; the assertions must be gated by the reset state.
- Static IR drop of the top: VDD 6.95% and VSS 2.52% against 2% (run
  top-ir, power and IR alone on 90985cf). The VDD bumps are fewer than the
  VSS ones and the M8 and M9 straps are sparse; a denser top grid and bump
  pattern is the planned fix.
- Levels: the top's whole run must be repeated now that the slice has
  passed on the same GDS and RTL.
- The slice's measured port budgets (about 420 ps outside for inputs) exceed
  the slice SDC's 355.5 ps; flat timing passes regardless.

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
