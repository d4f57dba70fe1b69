{
  "top": "ecu",
  "files": [
    "rtl/sram_sp.v",
    "rtl/clock_gate.v",
    "rtl/ecu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gsc_tb",
    "files": [
      "rtl/clock_mux.v",
      "rtl/test_mux.v",
      "rtl/clock_forward.v",
      "rtl/sync2.v",
      "rtl/reset_sync.v",
      "rtl/evin_capture.v",
      "rtl/evin_fifo.v",
      "rtl/evin_parser.v",
      "rtl/evin.v",
      "rtl/cfg.v",
      "rtl/clkrst.v",
      "rtl/config_slot.v",
      "rtl/comp.v",
      "rtl/xform.v",
      "rtl/gfold.v",
      "rtl/gtree.v",
      "rtl/dropt.v",
      "rtl/resout.v",
      "rtl/gsc_core.v",
      "rtl/gsc.v",
      "model/gsc_model.sv",
      "tb/gsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_core.g_unit[0].u_ecu",
    "plusargs": [
      "+test=workload",
      "+test=gates",
      "+test=transform",
      "+test=drops",
      "+test=ring",
      "+test=config",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=7",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gsc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ecu_func.sdc"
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
