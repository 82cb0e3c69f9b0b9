{
  "top": "dbu_top",
  "files": [
    "rtl/dbu_pkg.sv",
    "rtl/dbu_slot_pkg.sv",
    "rtl/dbu_sync.sv",
    "rtl/dbu_reset_sync.sv",
    "rtl/dbu_clock_gate.sv",
    "rtl/dbu_sram.sv",
    "rtl/dbu_ecc_enc.sv",
    "rtl/dbu_ecc_dec.sv",
    "rtl/dbu_req_fifo.sv",
    "rtl/dbu_spill.sv",
    "rtl/dbu_bank.sv",
    "rtl/dbu_wake_vec.sv",
    "rtl/dbu_slice.sv",
    "rtl/dbu_hash.sv",
    "rtl/dbu_port_in.sv",
    "rtl/dbu_voq.sv",
    "rtl/dbu_bank_arb.sv",
    "rtl/dbu_arm_order.sv",
    "rtl/dbu_ready_map.sv",
    "rtl/dbu_counters.sv",
    "rtl/dbu_ahb_regs.sv",
    "rtl/dbu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dbu_tb",
    "files": [
      "tb/dbu_ref_pkg.sv",
      "tb/dbu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=spill",
      "+test=disarm",
      "+test=ecc",
      "+test=ecc_slots",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=order",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dbu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "dbu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbu_top/config.mk",
    "sdc": [
      "constraints/dbu_top.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
