{
  "top": "flc",
  "files": [
    "rtl/flc_pkg.sv",
    "rtl/flc_sync.sv",
    "rtl/flc_reset_sync.sv",
    "rtl/flc_clock_gate.sv",
    "rtl/flc_clock_mux.sv",
    "rtl/flc_sram_256x128.sv",
    "rtl/flc_sram_64x256.sv",
    "rtl/flc_sram_128x64.sv",
    "rtl/flc_intake.sv",
    "rtl/flc_directory.sv",
    "rtl/flc_bucket_store.sv",
    "rtl/flc_insert_slice.sv",
    "rtl/flc_insert_net.sv",
    "rtl/flc_stripe_issue.sv",
    "rtl/flc_inflight_entry.sv",
    "rtl/flc_inflight.sv",
    "rtl/flc_apb_regs.sv",
    "rtl/flc_mbist.sv",
    "rtl/flc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flc_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_128x64.sv",
      "tb/flc_ref_model.sv",
      "tb/flc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=cases",
      "+test=registers",
      "+test=notice_window",
      "+test=resets",
      "+test=cdc",
      "+test=bist",
      "+test=bist_fault +mbist_bridge=256x128:17:5:0",
      "+test=random +seed=1",
      "+test=random +seed=29",
      "+test=replay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/flc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
