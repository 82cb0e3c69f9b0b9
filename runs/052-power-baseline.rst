.. ============================================================================
.. 052-power-baseline.rst : where release 1.3's power goes
.. ============================================================================

=========================================
Run 052: Power Baseline of Release 1.3
=========================================

1 Inputs
========

The unit's power at TT is the sign-off's figure for the workload run
(``+test=workload``), one analysis at each level. Each slice counts at the
top with the power of its own run, so the top's ``macro_power_mw`` is four
times the slice's ``power_mw``. The slice's ``macro_power_mw`` is its four
SRAMs, 12.67 mW from their Liberty view and 3.0 mW each from
``macro_mw.fakeram_256x128`` of the slice's limits, 24.67 mW in all at
1.125 GHz.

Every power figure below was read from the reports of release 1.3's
release runs 050 (1.125 GHz) and 051 (1.2 GHz), made in fresh clones of
commit 9758d60, by the commands below. The source clones of those runs
were no longer on the machine, and none was needed, since the reports hold
every figure and ``rtl/`` is unchanged since 9758d60::

    make power-breakdown POWER_SIGNOFF=<run 050 build>/signoff
    make power-breakdown POWER_SIGNOFF=<run 051 build>/g1200/signoff GRADE=1200
    make logic-power POWER_SIGNOFF=<run 050 build>/signoff
    make logic-power POWER_SIGNOFF=<run 051 build>/g1200/signoff GRADE=1200
    make register-activity POWER_SIGNOFF=<run 050 build>/signoff THREADS=4

``scripts/power_breakdown.py`` reads ``report.json`` and
``power/instances.tsv`` of one level. ``scripts/register_activity.py``
reads the trace of the workload run and both synthesis netlists, and the
instance tables for the flip-flops' power.

2 Power by group
================

The six figures of each level in each grade are listed below, in mW. The
top's figures hold the spine and the four slices.

============================ ========== ========== ========== ==========
Figure                       Slice 050  Top 050    Slice 051  Top 051
============================ ========== ========== ========== ==========
``power_mw``                 33.417     146.224    34.935     153.004
``clock_power_mw``           1.859      2.825      2.012      3.097
``sequential_power_mw``      4.358      5.394      4.680      5.814
``combinational_power_mw``   2.532      4.337      2.789      4.351
``macro_power_mw``           24.669     133.668    25.454     139.741
``leakage_power_mw``         0.572      0.124      0.594      0.159
============================ ========== ========== ========== ==========

The top's clock, sequential and combinational figures are the spine's
alone, and its leakage is the spine's. The slices' own figures sit inside
the top's macro power.

3 Logic power
=============

Logic power is the top's ``power_mw`` less four times the slice's
``macro_power_mw``: all the unit's power other than its 16 SRAMs. Release
1.3's figure in each grade is the baseline, and the clock gating release
must bring it at least 15% below, as listed below.

============ ============ ================= ================ ==============
Grade        Top (mW)     SRAMs, 4 x slice  Logic, baseline  Target, at most
============ ============ ================= ================ ==============
1.125 GHz    146.224      4 x 24.669        47.550           40.417
1.2 GHz      153.004      4 x 25.454        51.188           43.509
============ ============ ================= ================ ==============

At 1.125 GHz the logic power splits into 22.83 mW sequential (5.39 in
the spine, 4 x 4.36 in the slices), 10.26 mW clock tree (2.83 and
4 x 1.86) and 14.46 mW combinational (4.34 and 4 x 2.53).

``make logic-power`` compares the figure with ``LOGIC_POWER_LIMIT``, by
default the grade's target of ``flow/power.mk``, and fails when it is
over. On release 1.3 it fails in both grades, as it must::

    logic_power_mw               47.550
    logic-power: FAIL 47.550 mW over the limit of 40.417 mW
    logic_power_mw               51.188
    logic-power: FAIL 51.188 mW over the limit of 43.509 mW

4 Largest instances
===================

The ten largest instances of each level at 1.125 GHz (run 050) are listed
below, in mW. The slice's four SRAMs lead it. In the top's table the slices
stand with 0 W, so the spine's clock tree buffers lead.

================================ ==================== ======
Slice instance                   Cell                 mW
================================ ==================== ======
``u_bank1.u_sram_a.u_macro``     fakeram_256x128      3.1717
``u_bank0.u_sram_a.u_macro``     fakeram_256x128      3.1716
``u_bank1.u_sram_b.u_macro``     fakeram_256x128      3.1628
``u_bank0.u_sram_b.u_macro``     fakeram_256x128      3.1624
``clkbuf_2_0__f_clk``            BUFx12_ASAP7_75t_SL  0.0302
``clkbuf_2_2__f_clk``            BUFx12_ASAP7_75t_SL  0.0297
``clkbuf_leaf_27_clk``           BUFx12_ASAP7_75t_SL  0.0287
``clkbuf_2_1__f_clk``            BUFx12_ASAP7_75t_SL  0.0286
``clkbuf_2_4__f_clk``            BUFx12_ASAP7_75t_SL  0.0271
``clkbuf_leaf_52_clk``           BUFx12_ASAP7_75t_SL  0.0256
================================ ==================== ======

================================ ==================== ======
Top instance                     Cell                 mW
================================ ==================== ======
``clock_trunk_3_buffer``         BUFx16f_ASAP7_75t_SL 0.0391
``clkbuf_1_1__f_clock_spine``    BUFx24_ASAP7_75t_SL  0.0312
``clock_u_slice1_buffer``        BUFx24_ASAP7_75t_SL  0.0279
``clock_u_slice0_buffer``        BUFx24_ASAP7_75t_SL  0.0277
``clock_u_slice3_buffer``        BUFx24_ASAP7_75t_SL  0.0277
``clock_u_slice2_buffer``        BUFx24_ASAP7_75t_SL  0.0275
``clkbuf_1_0__f_clock_spine``    BUFx12f_ASAP7_75t_SL 0.0236
``clkbuf_leaf_15_clock_spine``   BUFx12f_ASAP7_75t_SL 0.0205
``clkbuf_leaf_16_clock_spine``   BUFx12f_ASAP7_75t_SL 0.0200
``clock_spine_buffer``           BUFx16f_ASAP7_75t_SL 0.0197
================================ ==================== ======

At 1.2 GHz (run 051) the slice's list is led by the same four SRAMs
(3.36 to 3.37 mW each), followed by six clock buffers of its own tree
(0.028 to 0.035 mW). The top's list holds the same trunk, slice and
spine buffers near the head (``clock_trunk_3_buffer`` first with
0.0428 mW), but its lower entries are other leaf and branch buffers of
the 1.2 GHz tree (``clkbuf_leaf_92_clock_spine``,
``clkbuf_5_0__f_clock_spine``, ``clkbuf_1_2__f_clock_spine``). No single
logic instance comes near a hundredth of a milliwatt, so the logic power
is spread over the cells, not held in a few.

5 Register activity
===================

5.1 Run and window
------------------

The RTL bench ran the workload under Verilator 5.046 (``--binary
--timing --trace-fst``), top ``dbu_trace_tb``, a wrapper of
``tests/activity`` that instantiates ``dbu_tb`` unchanged and dumps every
signal into ``build/activity/workload.fst`` (4.9 MB). The run was
``+test=workload +period_ns=0.8888`` and ended with ``BENCH PASS``::

    FIGURE lookups_per_kcycle 4883
    NOTE workload: 9766 lookups in 2000 cycles, 303 aimed at armed lines (28 per thousand)

A register group is the flip-flops of one register of one module
instance, named by the instance path and the register name, as the
synthesis netlist names them (registers keep their RTL names). The
flip-flop counts come from the synthesis netlists of both levels, which
are byte-equal to release 1.3's. A group *loads* in a cycle when at least
one of its bits changes at that cycle's clock edge. A clock gate of the
group must open in at least those cycles, so the share is a lower bound on
its enable's duty.

The window starts at the first ``clk`` edge after every port ready output
(``snp_ready``, ``dw0_ready`` to ``dw3_ready``, ``arm_ready``) is first
high together, which is the end of the banks' initialization sweep at
244.644 ns. It ends with the run at 2,856.252 ns and holds 2,941 ``clk``
cycles. The AHB registers on ``hclk`` are counted in the 1,045 ``hclk``
cycles of the same window. Every traced register's width equals its
flip-flop count. The sign-off's power analysis averages over the whole run
(2,857.02 ns), the reset and the sweep included, so its activity is not
taken from exactly the same cycles.

5.2 Groups
----------

Every group of at least 8 flip-flops (per slice for slice groups) is
listed below, sorted by flip-flop count. A slice group's flip-flops are
those of all four slices, its share is the mean of the four, and the range
is the slices' lowest and highest. The last column is the flip-flops'
power from the instance tables of run 050 (the four slices together for a
slice group), which includes the clock pin's internal power.

==================================================== ===== ===== ====== ========= ====================== ======
Group                                                Level Clock Flops  Per slice Loads, % of cycles     mW
==================================================== ===== ===== ====== ========= ====================== ======
``u_spill.entry_tag``                                slice clk   3,220  805       0.00 (0.00 to 0.00)    4.390
``u_wake_vec.wake_vec``                              slice clk   1,024  256       7.67 (7.38 to 7.85)    1.927
``u_arm_order.withheld_q``                           spine clk   256    --        29.17                  0.349
``u_counters.count_q``                               spine clk   256    --        92.52                  0.352
``u_counters.snap_count_q``                          spine clk   256    --        0.03                   0.004
``u_ready_map.bitmap_q``                             spine clk   256    --        27.64                  0.349
``u_ready_map.eligible_q``                           spine clk   256    --        27.64                  0.358
``u_bank0.u_fifo.entries``                           slice clk   960    240       64.45 (64.13 to 64.91) 1.348
``u_bank1.u_fifo.entries``                           slice clk   960    240       64.31 (63.55 to 65.45) 1.342
``u_bank0.wb_corrected``                             slice clk   736    184       15.23 (13.23 to 16.22) 1.025
``u_bank1.wb_corrected``                             slice clk   736    184       16.83 (15.20 to 17.44) 1.035
``u_spill.entry_ctx``                                slice clk   736    184       0.00 (0.00 to 0.00)    1.005
``u_spill.entry_set``                                slice clk   736    184       0.00 (0.00 to 0.00)    1.002
``u_arm_order.entry_ctx_q``                          spine clk   64     --        18.84                  0.081
``u_counters.ecc_set_q``                             spine clk   64     --        90.00                  0.119
``u_port_arm.main_data_q``                           spine clk   57     --        18.97                  0.079
``u_port_arm.skid_data_q``                           spine clk   57     --        0.17                   0.073
``u_port_snp.main_data_q``                           spine clk   47     --        77.83                  0.094
``u_port_snp.skid_data_q``                           spine clk   47     --        2.58                   0.060
``u_spill.entry_kind``                               slice clk   184    46        0.00 (0.00 to 0.00)    0.251
``u_spill.found_ctx_equal``                          slice clk   184    46        8.66 (8.40 to 8.98)    0.269
``u_spill.found_line``                               slice clk   184    46        0.00 (0.00 to 0.00)    0.250
``gen_dw[0].u_port_dw.main_data_q``                  spine clk   46     --        73.92                  0.090
``gen_dw[0].u_port_dw.skid_data_q``                  spine clk   46     --        1.29                   0.058
``gen_dw[1].u_port_dw.main_data_q``                  spine clk   46     --        74.46                  0.090
``gen_dw[1].u_port_dw.skid_data_q``                  spine clk   46     --        0.75                   0.058
``gen_dw[2].u_port_dw.main_data_q``                  spine clk   46     --        74.12                  0.090
``gen_dw[2].u_port_dw.skid_data_q``                  spine clk   46     --        1.36                   0.058
``gen_dw[3].u_port_dw.main_data_q``                  spine clk   46     --        73.89                  0.091
``gen_dw[3].u_port_dw.skid_data_q``                  spine clk   46     --        1.43                   0.058
``gen_bank[0].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        5.07                   0.013
``gen_bank[0].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        5.03                   0.013
``gen_bank[1].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        4.90                   0.013
``gen_bank[1].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        4.90                   0.013
``gen_bank[2].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        4.79                   0.013
``gen_bank[2].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        4.79                   0.013
``gen_bank[3].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        5.00                   0.013
``gen_bank[3].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        5.00                   0.013
``gen_bank[4].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        4.42                   0.012
``gen_bank[4].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        4.39                   0.012
``gen_bank[5].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        4.93                   0.013
``gen_bank[5].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        4.90                   0.013
``gen_bank[6].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        4.90                   0.013
``gen_bank[6].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        4.90                   0.013
``gen_bank[7].u_voq_snp.gen_entry[0].data_q``        spine clk   44     --        4.96                   0.013
``gen_bank[7].u_voq_snp.gen_entry[1].data_q``        spine clk   44     --        4.96                   0.013
``gen_bank[0].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.28                   0.012
``gen_bank[0].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.25                   0.012
``gen_bank[0].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.39                   0.012
``gen_bank[0].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.39                   0.012
``gen_bank[0].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.90                   0.012
``gen_bank[0].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.86                   0.012
``gen_bank[0].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.73                   0.012
``gen_bank[0].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.69                   0.012
``gen_bank[1].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.42                   0.012
``gen_bank[1].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.42                   0.012
``gen_bank[1].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[1].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[1].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.39                   0.012
``gen_bank[1].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.35                   0.012
``gen_bank[1].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.79                   0.012
``gen_bank[1].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.76                   0.012
``gen_bank[2].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[2].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[2].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.66                   0.012
``gen_bank[2].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.66                   0.012
``gen_bank[2].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.32                   0.012
``gen_bank[2].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.28                   0.012
``gen_bank[2].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        5.00                   0.012
``gen_bank[2].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.96                   0.012
``gen_bank[3].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.66                   0.012
``gen_bank[3].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.62                   0.012
``gen_bank[3].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        5.03                   0.012
``gen_bank[3].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        5.03                   0.012
``gen_bank[3].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.69                   0.012
``gen_bank[3].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.69                   0.012
``gen_bank[3].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.11                   0.012
``gen_bank[3].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.08                   0.011
``gen_bank[4].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.76                   0.012
``gen_bank[4].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.76                   0.012
``gen_bank[4].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.79                   0.012
``gen_bank[4].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.79                   0.012
``gen_bank[4].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.76                   0.012
``gen_bank[4].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.76                   0.012
``gen_bank[4].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.62                   0.012
``gen_bank[4].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.59                   0.012
``gen_bank[5].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.52                   0.012
``gen_bank[5].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.52                   0.012
``gen_bank[5].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.42                   0.012
``gen_bank[5].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.39                   0.012
``gen_bank[5].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[5].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.79                   0.012
``gen_bank[5].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.42                   0.012
``gen_bank[5].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.42                   0.012
``gen_bank[6].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[6].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.83                   0.012
``gen_bank[6].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.52                   0.012
``gen_bank[6].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.49                   0.012
``gen_bank[6].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.79                   0.012
``gen_bank[6].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.79                   0.012
``gen_bank[6].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.52                   0.012
``gen_bank[6].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.49                   0.012
``gen_bank[7].gen_dw[0].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.69                   0.012
``gen_bank[7].gen_dw[0].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.69                   0.012
``gen_bank[7].gen_dw[1].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.62                   0.012
``gen_bank[7].gen_dw[1].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.62                   0.012
``gen_bank[7].gen_dw[2].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.45                   0.012
``gen_bank[7].gen_dw[2].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.45                   0.012
``gen_bank[7].gen_dw[3].u_voq.gen_entry[0].data_q``  spine clk   43     --        4.86                   0.012
``gen_bank[7].gen_dw[3].u_voq.gen_entry[1].data_q``  spine clk   43     --        4.83                   0.012
``u_bank0.mt_tag``                                   slice clk   140    35        62.99 (62.46 to 63.48) 0.279
``u_bank0.wb_tag``                                   slice clk   140    35        62.99 (62.46 to 63.48) 0.279
``u_bank1.mt_tag``                                   slice clk   140    35        62.99 (62.50 to 63.79) 0.285
``u_bank1.wb_tag``                                   slice clk   140    35        62.99 (62.50 to 63.79) 0.299
``gen_bank[0].u_arb.req_tag_q``                      spine clk   35     --        64.20                  0.065
``gen_bank[1].u_arb.req_tag_q``                      spine clk   35     --        64.43                  0.064
``gen_bank[2].u_arb.req_tag_q``                      spine clk   35     --        64.98                  0.065
``gen_bank[3].u_arb.req_tag_q``                      spine clk   35     --        65.52                  0.066
``gen_bank[4].u_arb.req_tag_q``                      spine clk   35     --        64.54                  0.064
``gen_bank[5].u_arb.req_tag_q``                      spine clk   35     --        63.62                  0.064
``gen_bank[6].u_arb.req_tag_q``                      spine clk   35     --        64.43                  0.064
``gen_bank[7].u_arb.req_tag_q``                      spine clk   35     --        63.99                  0.065
``u_arm_order.slot_tag_q``                           spine clk   35     --        18.97                  0.048
``u_ahb_regs.rdata_q``                               spine hclk  32     --        0.57                   0.016
``u_arm_order.entry_bank_q``                         spine clk   24     --        16.80                  0.031
``u_arm_order.entry_status_q``                       spine clk   24     --        0.00                   0.033
``u_arm_order.rsp_status_q``                         spine clk   24     --        0.00                   0.033
``u_bank0.wb_spill_clear``                           slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_bank0.wb_spill_fire``                            slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_bank0.wb_spill_update``                          slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_bank1.wb_spill_clear``                           slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_bank1.wb_spill_fire``                            slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_bank1.wb_spill_update``                          slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_spill.entry_bank``                               slice clk   92     23        0.00 (0.00 to 0.00)    0.125
``u_spill.valid``                                    slice clk   92     23        0.00 (0.00 to 0.00)    0.138
``u_ready_map.group_after_q``                        spine clk   16     --        12.07                  0.023
``u_ready_map.group_start_q``                        spine clk   16     --        12.07                  0.023
``u_ready_map.handed_group_after_q``                 spine clk   16     --        12.07                  0.021
``u_ready_map.handed_group_start_q``                 spine clk   16     --        12.07                  0.022
``u_ready_map.handed_low_after_q``                   spine clk   16     --        18.46                  0.022
``u_ready_map.low_after_q``                          spine clk   16     --        18.46                  0.024
``u_ahb_regs.addr_q``                                spine hclk  10     --        1.24                   0.005
``u_bank0.sweep_count``                              slice clk   36     9         0.00 (0.00 to 0.00)    0.054
``u_bank1.sweep_count``                              slice clk   36     9         0.00 (0.00 to 0.00)    0.054
``u_bank0.evt_ecc_set``                              slice clk   32     8         62.70 (62.19 to 63.11) 0.060
``u_bank0.mt_ctx``                                   slice clk   32     8         4.53 (4.01 to 4.96)    0.046
``u_bank0.mt_set``                                   slice clk   32     8         62.70 (62.19 to 63.11) 0.065
``u_bank0.wb_ctx``                                   slice clk   32     8         4.53 (4.01 to 4.96)    0.047
``u_bank0.wb_set``                                   slice clk   32     8         62.70 (62.19 to 63.11) 0.064
``u_bank1.evt_ecc_set``                              slice clk   32     8         62.66 (62.22 to 63.35) 0.067
``u_bank1.mt_ctx``                                   slice clk   32     8         4.64 (4.18 to 4.96)    0.047
``u_bank1.mt_set``                                   slice clk   32     8         62.66 (62.22 to 63.35) 0.063
``u_bank1.wb_ctx``                                   slice clk   32     8         4.64 (4.18 to 4.96)    0.047
``u_bank1.wb_set``                                   slice clk   32     8         62.66 (62.22 to 63.35) 0.073
``gen_bank[0].u_arb.req_ctx_q``                      spine clk   8      --        4.52                   0.011
``gen_bank[0].u_arb.req_set_q``                      spine clk   8      --        63.96                  0.015
``gen_bank[1].u_arb.req_ctx_q``                      spine clk   8      --        4.96                   0.011
``gen_bank[1].u_arb.req_set_q``                      spine clk   8      --        64.16                  0.015
``gen_bank[2].u_arb.req_ctx_q``                      spine clk   8      --        4.01                   0.011
``gen_bank[2].u_arb.req_set_q``                      spine clk   8      --        64.60                  0.015
``gen_bank[3].u_arb.req_ctx_q``                      spine clk   8      --        5.03                   0.011
``gen_bank[3].u_arb.req_set_q``                      spine clk   8      --        65.15                  0.015
``gen_bank[4].u_arb.req_ctx_q``                      spine clk   8      --        5.03                   0.011
``gen_bank[4].u_arb.req_set_q``                      spine clk   8      --        64.30                  0.014
``gen_bank[5].u_arb.req_ctx_q``                      spine clk   8      --        4.18                   0.011
``gen_bank[5].u_arb.req_set_q``                      spine clk   8      --        63.38                  0.015
``gen_bank[6].u_arb.req_ctx_q``                      spine clk   8      --        4.62                   0.011
``gen_bank[6].u_arb.req_set_q``                      spine clk   8      --        64.16                  0.014
``gen_bank[7].u_arb.req_ctx_q``                      spine clk   8      --        4.49                   0.011
``gen_bank[7].u_arb.req_set_q``                      spine clk   8      --        63.65                  0.015
``u_arm_order.arm_rsp_ctx_q``                        spine clk   8      --        18.94                  0.011
``u_arm_order.entry_answered_q``                     spine clk   8      --        28.77                  0.011
``u_arm_order.entry_routed_q``                       spine clk   8      --        28.87                  0.011
``u_arm_order.entry_valid_q``                        spine clk   8      --        29.17                  0.011
``u_arm_order.rsp_valid_q``                          spine clk   8      --        28.09                  0.012
``u_arm_order.slot_ctx_q``                           spine clk   8      --        18.94                  0.011
``u_arm_order.slot_set_q``                           spine clk   8      --        18.87                  0.011
``u_arm_order.slot_target_q``                        spine clk   8      --        27.17                  0.012
``u_counters.corrected_set_q``                       spine clk   8      --        0.00                   0.011
``u_counters.ecc_double_q``                          spine clk   8      --        0.00                   0.011
``u_counters.ecc_single_q``                          spine clk   8      --        0.00                   0.011
``u_counters.record_set_q``                          spine clk   8      --        0.00                   0.011
``u_counters.snap_record_corrected_set_q``           spine clk   8      --        0.00                   0.000
``u_counters.snap_record_set_q``                     spine clk   8      --        0.00                   0.000
``u_ready_map.out_ctx_q``                            spine clk   8      --        18.97                  0.011
All spine groups                                     spine       6,729  --        18.15                  5.394
All slice groups, four slices                        slice       11,808 2,952     17.77                  17.432
==================================================== ===== ===== ====== ========= ====================== ======

The totals over all groups, small ones included, are listed below. The
shares are weighted by flip-flop count, and the power sums to each level's
sequential power.

============================== ====== ================= ========== =========
Groups                         Flops  Mean load share   Flip-flop  Of the
                                                        mW         level's
============================== ====== ================= ========== =========
Spine, all                     6,729  18.15%            5.394      100%
Spine, loading under 1%        582    --                0.355      7%
Spine, loading under 10%       4,494  --                1.935      36%
Slices, all (4 x 2,952)        11,808 17.77%            17.432     100%
Slices, loading under 1%       6,016  --                8.228      47%
Slices, loading under 10%      7,544  --                10.900     63%
============================== ====== ================= ========== =========

6 Findings
==========

Most of the unit's flip-flops hold in most cycles of the workload. The
slice's spill buffer never loads in this window: ``u_spill.entry_tag``,
``entry_ctx``, ``entry_set``, ``entry_kind``, ``found_line``,
``entry_bank`` and ``valid`` hold 5,244 flip-flops across the four slices
and 7.2 mW of flip-flop power, because no set overflows into the spill
buffer in this run. The wake vector (7.7%), the write-back
``wb_corrected`` registers (15 to 17%), the ports' skid registers (0.2 to
2.6%) and the spine's 80 queue entries (4.1 to 5.1% each, already behind
the RTL's clock gates) load in a small share of cycles. The spine's
``u_counters.snap_count_q`` (256 flip-flops) loads in one cycle of the
window. The busy registers are the banks' request FIFOs (64%), the main
registers of the snoop and device-write ports (74 to 78%) and the event
counters ``u_counters.count_q`` (93%).

Groups that load in fewer than 10% of the cycles hold 12.8 mW of the
22.8 mW of sequential power at 1.125 GHz (10.9 mW in the slices, 1.9 mW
in the spine), and 12,038 of the 18,537 flip-flops, about two thirds of
the clock tree's sinks. The clock tree's own 10.3 mW is not split by
group. How much of it a gate saves depends on where the gates sit in the
tree, so that share is left to the clock gating runs.

7 Checks, misses and limits
===========================

``make power-breakdown-selftest`` passed. The breakdown failed with exit
2 on copies of the slice's reports with one fault each, and the logic
figure passed a limit 0.01 mW above it and failed one 0.01 mW below::

    power_breakdown: FAIL no_power/report.json has no figure power_mw
    power_breakdown: FAIL short_line/power/instances.tsv:100: 2 fields, expected 6
    power_breakdown: FAIL bad_number/power/instances.tsv:100: total 'n/a' is not a number
    power_breakdown: FAIL missing instance table no_table/power/instances.tsv
    logic-power: FAIL 47.550 mW over the limit of 47.540 mW
    power_breakdown: FAIL no_power/report.json has no figure power_mw

``make register-activity-selftest`` passed. On a hand-made trace of six
window cycles the script gave 50.00% for a 2-bit group that changed at
three edges, 0.00% for a gated group that held and 16.67% for a slice
group that changed once before the window and once in it. It failed on a
flip-flop missing from the trace, on a flip-flop line it could not read
and on a missing trace.

Not done: the register activity was traced at 1.125 GHz only. The bench
counts cycles, so the 1.2 GHz run would load the same registers in the
same cycles, but that run was not made. No gate-level trace was taken, so
glitches and the scan flip-flops' own activity are left out, as in the
sign-off's power analysis. ``register-activity`` needs the Python package
``pywellen`` to read the trace, which CI does not install, so the
target is not in CI.
