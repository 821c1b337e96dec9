{
  "top": "hati_svt",
  "files": [
    "rtl/svt_pkg.sv",
    "rtl/svt_sram_256x128.sv",
    "rtl/svt_sram_256x64.sv",
    "rtl/svt_clock_gate.sv",
    "rtl/part_cmul.sv",
    "rtl/part_divider.sv",
    "rtl/part_egress.sv",
    "rtl/part_group.sv",
    "rtl/part_group_bound.sv",
    "rtl/part_isqrt.sv",
    "rtl/part_mac.sv",
    "rtl/part_normalize.sv",
    "rtl/part_refresh.sv",
    "rtl/part_store.sv",
    "rtl/part_tone_queue.sv",
    "rtl/svt_part.sv",
    "rtl/svt_clock_mux.sv",
    "rtl/svt_reset_sync.sv",
    "rtl/svt_skid.sv",
    "rtl/svt_event_counter.sv",
    "rtl/svt_clock_reset.sv",
    "rtl/svt_cal_table.sv",
    "rtl/svt_ingress.sv",
    "rtl/svt_strip_stage.sv",
    "rtl/svt_egress.sv",
    "rtl/svt_axi_regs.sv",
    "rtl/hati_svt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hati_svt_tb",
    "files": [
      "tb/hati_svt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=group_rules",
      "+test=numerics",
      "+test=flush",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_phase",
      "+test=backpressure",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svt_model.py",
  "macros": [
    "svt_part",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hati_svt_func.sdc",
      "constraints/hati_svt_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}