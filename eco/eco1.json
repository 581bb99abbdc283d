{
  "top": "hhd",
  "files": [
    "build/eco1/src/rtl/hhd_pkg.sv",
    "build/eco1/src/rtl/hhd_clock_gate.sv",
    "build/eco1/src/rtl/hhd_sync.sv",
    "build/eco1/src/rtl/hhd_reset_sync.sv",
    "build/eco1/src/rtl/hhd_ingress.sv",
    "build/eco1/src/rtl/hhd_hash.sv",
    "build/eco1/src/rtl/hhd_dispatch.sv",
    "build/eco1/src/rtl/hhd_bank_ram.sv",
    "build/eco1/src/rtl/hhd_bank.sv",
    "build/eco1/src/rtl/hhd_row_xbar.sv",
    "build/eco1/src/rtl/hhd_row_return.sv",
    "build/eco1/src/rtl/hhd_row.sv",
    "build/eco1/src/rtl/hhd_table_ram.sv",
    "build/eco1/src/rtl/hhd_slot_fifo.sv",
    "build/eco1/src/rtl/hhd_collector.sv",
    "build/eco1/src/rtl/hhd_table.sv",
    "build/eco1/src/rtl/hhd_report.sv",
    "build/eco1/src/rtl/hhd_regs.sv",
    "build/eco1/src/rtl/hhd_core_config.sv",
    "build/eco1/src/rtl/hhd_mbist.sv",
    "build/eco1/src/rtl/hhd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hhd_tb",
    "files": [
      "build/eco1/src/tb/hhd_bench_pkg.sv",
      "build/eco1/src/tb/hhd_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=idle +lanes",
      "+test=one_pipe",
      "+test=collide +saturate",
      "+test=latency",
      "+test=epoch",
      "+test=table",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=mbist +macro_fault=0,2,4,7,9,11,24@1800,1,3,5,6,8,10,25@3400"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/hhd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hhd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_digests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
