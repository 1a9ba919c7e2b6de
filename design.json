{
  "top": "tcc",
  "files": [
    "rtl/tcc_pkg.sv",
    "rtl/tcc_sync.sv",
    "rtl/tcc_reset_sync.sv",
    "rtl/tcc_clock_gate.sv",
    "rtl/tcc_sram.sv",
    "rtl/tcc_ring.sv",
    "rtl/tcc_ingest.sv",
    "rtl/tcc_lane.sv",
    "rtl/tcc_lmax.sv",
    "rtl/tcc_lane_array.sv",
    "rtl/tcc_share.sv",
    "rtl/tcc_arbiter.sv",
    "rtl/tcc_accum.sv",
    "rtl/tcc_ctrl.sv",
    "rtl/tcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tcc_tb",
    "files": [
      "tb/tcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=review",
      "+test=overflow",
      "+test=framing",
      "+test=thresholds",
      "+test=empty",
      "+test=resets",
      "+test=crossing",
      "+test=stall",
      "+test=crossing +core_period_ns=2.2 +ring_phase_ns=0.61",
      "+test=resets +ring_period_ns=13.7 +ring_phase_ns=0.37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "region_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
