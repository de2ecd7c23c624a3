{
  "top": "mbd",
  "files": [
    "rtl/mbd_pkg.sv",
    "rtl/mbd_sync.sv",
    "rtl/mbd_clock_gate.sv",
    "rtl/mbd_sram_sp.sv",
    "rtl/mbd_sram_tp.sv",
    "rtl/mbd_ingest.sv",
    "rtl/mbd_hysteresis.sv",
    "rtl/mbd_lanes.sv",
    "rtl/mbd_trigger.sv",
    "rtl/mbd_ring.sv",
    "rtl/mbd_dsc.sv",
    "rtl/mbd_sketch.sv",
    "rtl/mbd_topk.sv",
    "rtl/mbd_flowlog.sv",
    "rtl/mbd_export.sv",
    "rtl/mbd_ahb.sv",
    "rtl/mbd_regs.sv",
    "rtl/mbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "mbd_tb",
    "files": [
      "model/mbd_model.sv",
      "tb/mbd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decimation +seed=1",
      "+test=post +seed=2",
      "+test=arm_phase +seed=1",
      "+test=broken_sweep +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ahb +seed=2",
      "+test=reset_both +seed=3",
      "+test=backpressure +seed=1",
      "+test=registers +seed=3",
      "+test=sketch +seed=1",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
