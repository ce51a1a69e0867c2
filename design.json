{
  "top": "ellesmere_rect",
  "files": [
    "rtl/rect_pkg.sv",
    "rtl/ellesmere_rect.sv",
    "rtl/rect_back_end.sv",
    "rtl/rect_bilinear.sv",
    "rtl/rect_capture_check.sv",
    "rtl/rect_clock_gate.sv",
    "rtl/rect_divider.sv",
    "rtl/rect_edge_walker.sv",
    "rtl/rect_front_end.sv",
    "rtl/rect_gate_check.sv",
    "rtl/rect_height_stage.sv",
    "rtl/rect_lane.sv",
    "rtl/rect_line_cache.sv",
    "rtl/rect_mbist_collar.sv",
    "rtl/rect_mbist_controller.sv",
    "rtl/rect_output_packer.sv",
    "rtl/rect_pair_select.sv",
    "rtl/rect_prev_row.sv",
    "rtl/rect_projection.sv",
    "rtl/rect_read_master.sv",
    "rtl/rect_register_file.sv",
    "rtl/rect_reset_sync.sv",
    "rtl/rect_row_loader.sv",
    "rtl/rect_row_tags.sv",
    "rtl/rect_span_generator.sv",
    "rtl/rect_sram_256x32.sv",
    "rtl/rect_sram_256x48.sv",
    "rtl/rect_sram_512x64.sv",
    "rtl/rect_synchronizer.sv",
    "rtl/rect_tap.sv",
    "rtl/rect_tile_control.sv",
    "rtl/rect_triangle_setup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 16.666,
      "target_ns": 16.666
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
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ellesmere_rect_tb",
    "files": [
      "model/rect_model_pkg.sv",
      "tb/rect_bench_pkg.sv",
      "tb/rect_axi_memory.sv",
      "tb/rect_stream_sink.sv",
      "tb/ellesmere_rect_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resident",
      "+test=steep",
      "+test=edges",
      "+test=backpressure",
      "+test=shadow",
      "+test=rerr",
      "+test=resets",
      "+test=jtag",
      "+test=bist",
      "+test=newframe",
      "+test=faults +sram_fault_passes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rect_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ellesmere_rect.sdc"
    ]
  },
  "goal": {
    "figure": "bench_resident_px_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}