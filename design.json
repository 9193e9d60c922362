{
  "top": "mezdra",
  "files": [
    "rtl/mezdra_sync.sv",
    "rtl/mezdra_reset_sync.sv",
    "rtl/mezdra_reset.sv",
    "rtl/mezdra_clock_gate.sv",
    "rtl/mezdra_clock_or.sv",
    "rtl/mezdra_clock_ctrl.sv",
    "rtl/mezdra_receiver.sv",
    "rtl/mezdra_cam_fifo.sv",
    "rtl/mezdra_control.sv",
    "rtl/mezdra_sram.sv",
    "rtl/mezdra_lane.sv",
    "rtl/mezdra_fit_divider.sv",
    "rtl/mezdra_cordic.sv",
    "rtl/mezdra_fringe_order.sv",
    "rtl/mezdra_window.sv",
    "rtl/mezdra_readout.sv",
    "rtl/mezdra_transmitter.sv",
    "rtl/mezdra_core.sv",
    "rtl/mezdra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cam_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mezdra_tb",
    "files": [
      "tb/mezdra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=window",
      "+test=config",
      "+test=cam_reset",
      "+test=core_reset",
      "+test=fifo_rate",
      "+test=reset_sweep",
      "+test=output_reset",
      "+test=first_access",
      "+test=test_mode",
      "+test=withdraw"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mezdra_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
