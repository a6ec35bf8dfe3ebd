{
  "top": "cfm",
  "files": [
    "rtl/cfm_pkg.sv",
    "rtl/cfm_sync.sv",
    "rtl/cfm_reset_sync.sv",
    "rtl/cfm_clock_gate.sv",
    "rtl/cfm_clock_mux.sv",
    "rtl/cfm_clock_inv.sv",
    "rtl/cfm_sram_512x64.sv",
    "rtl/cfm_sram_512x32.sv",
    "rtl/cfm_intake.sv",
    "rtl/cfm_occupancy.sv",
    "rtl/cfm_table_way.sv",
    "rtl/cfm_grid.sv",
    "rtl/cfm_select.sv",
    "rtl/cfm_out_fifo.sv",
    "rtl/cfm_frame_counters.sv",
    "rtl/cfm_sweep.sv",
    "rtl/cfm_core.sv",
    "rtl/cfm_apb_regs.sv",
    "rtl/cfm_cfg_receiver.sv",
    "rtl/cfm_snapshot_sender.sv",
    "rtl/cfm_tap.sv",
    "rtl/cfm_bist_ctrl.sv",
    "rtl/cfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low"
    },
    {
      "port": "por_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "cfm_tb",
    "files": [
      "tb/cfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_grid_sram1",
      "+test=bist_fault +sram_fault=u_grid_sram0 +sram_fault_value=0",
      "+test=backpressure",
      "+test=frames",
      "+test=hazards",
      "+test=config",
      "+test=apb",
      "+test=tap",
      "+test=resets",
      "+test=resume"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfm_func.sdc"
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
