.. ============================================================================
.. 023-top-scan-shift.rst : scan shift simulation of the routed netlists
.. ============================================================================

===========================================
Run 023: Scan Shift Through Every Chain
===========================================

1 Design
========

Sign-off does not trace scan chains, so ``make scan-sim`` shifts a
pattern through all 21 chains of the routed design: the top's chains 16
to 20 and the four chains of each slice, which reach the top's ports 0 to
15. The top's final netlist and the slice's routed netlist run in the
simulator with cell models written from the slow Liberty files, the
project's models of the clock gate and the SRAM, and
``scripts/scan_shift_tb.sv``. Both clocks shift together with scan_en and
test_mode high, from a random start state.

Each chain gets 64 zeros, then 5,056 bits of its own pseudo-random
sequence. The length of a chain is the one delay at which its scan_out
repeats its scan_in over the whole run. ``scripts/scan_lengths.tcl`` then
holds each measured length to the number of flip-flops that the scan
reports of the top and the slice give the chain. A chain with no such
delay is reported broken and fails the simulation.

2 Results
=========

The final netlist of record 021 (run E) gave the lengths listed below,
each equal to its scan report.

=================== ========== ============= ============
Chains              Clock      Flip-flops    Measured
=================== ========== ============= ============
0 to 15 (slices)    clk        738 each      738 each
16                  clk        1,714         1,714
17, 18, 19          clk        1,715 each    1,715 each
20                  hclk       65            65
=================== ========== ============= ============

Chains 17 to 20 have an odd length and end in an inverter, so every chain
shifts its input out unchanged.

``make scan-sim-selftest`` ties scan_in[17] low at every pin it reaches
in a copy of the top netlist (one port buffer) and runs the same
simulation, which must fail with chain 17 broken. It did, on the netlist
of run B of record 021::

    CHAIN 17 BROKEN
    SCAN FAIL 1 chains broken
    scan-sim-selftest: the simulation failed on a cut chain

3 Notes
=======

The first runs reported every chain broken. The comparison flag was
declared with an initial value inside the search loop, which SystemVerilog
sets once only, so one mismatch ended every later search. A three-flop
netlist with a buffered and a gated clock showed the fault, and the flag is
now set at each trial delay. The simulation is two-state and zero-delay,
so it shows the chains' order and connection, not their timing, which
flat timing covers in shift mode (record 022). Building the simulation
takes about five minutes, most of it in the simulator's translation.
