{
  "top": "doorway_pa",
  "files": [
    "rtl/area_lane.sv",
    "rtl/boundary_input_cell.sv",
    "rtl/boundary_mux.sv",
    "rtl/boundary_output_cell.sv",
    "rtl/camera_capture.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/doorway_core.sv",
    "rtl/doorway_pa.sv",
    "rtl/feret_statistics.sv",
    "rtl/jtag_tap.sv",
    "rtl/label_pool.sv",
    "rtl/loop_select.sv",
    "rtl/mbist_controller.sv",
    "rtl/prefix_node.sv",
    "rtl/projection_lane.sv",
    "rtl/projection_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/result_output.sv",
    "rtl/run_fifo.sv",
    "rtl/run_labeler.sv",
    "rtl/saturating_adder.sv",
    "rtl/scan_out_mux.sv",
    "rtl/shape_accumulator.sv",
    "rtl/spi_config.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sum_cell.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pix_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "doorway_pa_tb",
    "files": [
      "tb/doorway_pa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=merge",
      "+test=tap",
      "+test=resets",
      "+test=spi",
      "+test=backpressure",
      "+test=labels",
      "+test=settings",
      "+test=frames",
      "+test=overflow",
      "+test=accumulator"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doorway_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
