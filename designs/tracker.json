{
  "top": "tracker",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/tracker_state.sv",
    "rtl/tracker_combine.sv",
    "rtl/tracker_slicer.sv",
    "rtl/tracker_update.sv",
    "rtl/tracker_store.sv",
    "rtl/tracker_estimate.sv",
    "rtl/tracker_llr.sv",
    "rtl/tracker_delay.sv",
    "rtl/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chest_tb",
    "files": [
      "rtl/sram_256x128.sv",
      "rtl/sram_128x128.sv",
      "rtl/clock_mux.sv",
      "rtl/sync_bits.sv",
      "rtl/reset_sync.sv",
      "rtl/chest_skew.sv",
      "rtl/chest_estimate.sv",
      "rtl/chest_merge.sv",
      "rtl/chest_doppler.sv",
      "rtl/chest_ring.sv",
      "rtl/chest_clocking.sv",
      "rtl/chest.sv",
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
    ],
    "instance": "dut.u_tracker0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/chest_model.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tracker.tcl",
    "sdc": [
      "constraints/tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
