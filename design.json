{
  "top": "plb",
  "files": [
    "rtl/plb_clock_gate.sv",
    "rtl/plb_crc.sv",
    "rtl/plb_lane.sv",
    "rtl/plb_owner_table.sv",
    "rtl/plb_pool_fifo.sv",
    "rtl/plb_pool_xbar.sv",
    "rtl/plb_rebalance.sv",
    "rtl/plb_regfile_128x64.sv",
    "rtl/plb_regs.sv",
    "rtl/plb_reset_sync.sv",
    "rtl/plb_responder.sv",
    "rtl/plb_ring.sv",
    "rtl/plb_round_robin.sv",
    "rtl/plb_sram_256x128.sv",
    "rtl/plb_sram_256x64.sv",
    "rtl/plb_sync.sv",
    "rtl/plb_redirect.sv",
    "rtl/plb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plb_tb",
    "files": [
      "tb/plb_tb_pkg.sv",
      "tb/plb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=migrate +seed=1",
      "+test=migrate +seed=2",
      "+test=ring",
      "+test=markers",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min",
      "+test=stalls",
      "+test=min_gap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/plb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/plb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}