{
  "top": "lupus_eft",
  "files": [
    "rtl/lupus_sync.sv",
    "rtl/lupus_reset_sync.sv",
    "rtl/lupus_clock_gate.sv",
    "rtl/lupus_sram_256x256.sv",
    "rtl/lupus_sram_64x256.sv",
    "rtl/surface_sequencer.sv",
    "rtl/surface_bank.sv",
    "rtl/corner_circle.sv",
    "rtl/corner_detector.sv",
    "rtl/patch_collector.sv",
    "rtl/track_table.sv",
    "rtl/spawn_unit.sv",
    "rtl/warp_unit.sv",
    "rtl/track_update.sv",
    "rtl/report_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/config_ring.sv",
    "rtl/lupus_eft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "sync": true
    }
  ],
  "bench": {
    "top": "lupus_tb",
    "files": [
      "tb/models/*.sv",
      "tb/lupus_ref.sv",
      "tb/lupus_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=tracks",
      "+test=warps",
      "+test=resets",
      "+test=ring",
      "+test=surface",
      "+test=corners",
      "+test=pairs",
      "+test=templates"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lupus_ref.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_mevps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
