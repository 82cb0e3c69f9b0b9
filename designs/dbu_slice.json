{
  "top": "dbu_slice",
  "files": [
    "rtl/dbu_pkg.sv",
    "rtl/dbu_slot_pkg.sv",
    "rtl/dbu_clock_gate.sv",
    "rtl/dbu_sram.sv",
    "rtl/dbu_ecc_enc.sv",
    "rtl/dbu_ecc_dec.sv",
    "rtl/dbu_req_fifo.sv",
    "rtl/dbu_spill.sv",
    "rtl/dbu_bank.sv",
    "rtl/dbu_wake_vec.sv",
    "rtl/dbu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbu_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/dbu_sync.sv",
      "rtl/dbu_reset_sync.sv",
      "rtl/dbu_hash.sv",
      "rtl/dbu_port_in.sv",
      "rtl/dbu_voq.sv",
      "rtl/dbu_bank_arb.sv",
      "rtl/dbu_arm_order.sv",
      "rtl/dbu_ready_map.sv",
      "rtl/dbu_counters.sv",
      "rtl/dbu_ahb_regs.sv",
      "rtl/dbu_top.sv",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbu_slice/config.mk",
    "sdc": [
      "constraints/dbu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
