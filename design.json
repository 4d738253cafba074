{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_128x128.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/tracker_state.sv",
    "rtl/tracker_combine.sv",
    "rtl/tracker_slicer.sv",
    "rtl/tracker_update.sv",
    "rtl/tracker_store.sv",
    "rtl/tracker_estimate.sv",
    "rtl/tracker_llr.sv",
    "rtl/tracker_delay.sv",
    "rtl/tracker.sv",
    "rtl/chest_skew.sv",
    "rtl/chest_estimate.sv",
    "rtl/chest_merge.sv",
    "rtl/chest_doppler.sv",
    "rtl/chest_ring.sv",
    "rtl/chest_clocking.sv",
    "rtl/chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_part0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_part1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_part2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_part3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "chest_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/chest_model.sv",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset",
      "+test=reset_min",
      "+test=idle_reset",
      "+test=stall",
      "+test=config",
      "+test=skew",
      "+test=reseed",
      "+test=gaps",
      "+test=workload_offset",
      "+test=scan_entry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/chest_model.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "tracker"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chest.tcl",
    "sdc": [
      "constraints/chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
