{
  "top": "fujisawa_hub",
  "files": [
    "rtl/hub_pkg.sv",
    "rtl/address_map.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/descriptor_cache.sv",
    "rtl/fujisawa_hub.sv",
    "rtl/handover_control.sv",
    "rtl/hub_controller.sv",
    "rtl/hub_core.sv",
    "rtl/pad_bidir.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_supply.sv",
    "rtl/repeat_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/split_tracker.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/synchronizer.sv",
    "rtl/transaction_translator.sv",
    "rtl/ulpi_pad_group.sv",
    "rtl/ulpi_port.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ulpi_ua_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "ulpi_ub_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "ulpi_d1_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "ulpi_d2_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "ulpi_d3_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fujisawa_hub_tb",
    "files": [
      "model/hub_model_pkg.sv",
      "tb/fujisawa_hub_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=enumerate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hub_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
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
