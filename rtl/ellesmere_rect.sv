// Terrain-mesh orthorectifier

module ellesmere_rect #(
  parameter int LANES = 2,
  parameter int SCAN_CHAINS = 14
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axil_aclk,
  input  logic s_axil_aresetn,
  input  logic tck,
  input  logic trst_n,

  output logic [31:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  // The flow stitches the chains and replaces the tie-off
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  localparam int MACROS = 2 + 4 * LANES;

  logic core_rst_n;
  logic core_reset_notice;
  logic axil_rst_n;
  logic axil_reset_notice;

  logic [7:0] next_fill;
  logic [7:0] next_tile_width;
  logic [7:0] next_tile_height;
  logic [31:8] next_frame_base;
  logic [19:8] next_frame_stride;
  logic [11:0] next_frame_rows;
  logic [31:4] next_dem_base;
  logic [15:4] next_dem_stride;
  logic [11:0][23:0] next_pose;

  logic start_request;
  logic start_acknowledge;
  logic core_busy;
  logic tile_done;
  logic read_error;
  logic [31:0] perf_busy;
  logic [31:0] perf_stall;
  logic [31:0] perf_fills;
  logic [31:0] perf_beats;

  logic tile_start;
  logic [7:0] tile_fill;
  logic [7:0] tile_width;
  logic [7:0] tile_height;
  logic [31:8] frame_base;
  logic [19:8] frame_stride;
  logic [11:0] frame_rows;
  logic [31:4] dem_base;
  logic [15:4] dem_stride;
  logic signed [23:0] pose [0:11];

  logic datapath_done;
  logic front_end_idle;
  logic back_end_idle;
  logic event_stall;
  logic event_fill;
  logic event_beat;
  logic event_read_error;

  logic height_request_valid;
  logic height_request_ready;
  logic [31:4] height_request_address;
  logic [2:0] height_request_beats;
  logic height_beat_valid;
  logic [127:0] height_beat_data;
  logic height_beat_error;

  logic cell_valid;
  logic cell_ready;
  logic cell_invalid;
  logic [27:0] cell_a_u;
  logic [27:0] cell_a_v;
  logic [27:0] cell_a_gx_u;
  logic [27:0] cell_a_gy_u;
  logic [27:0] cell_a_gx_v;
  logic [27:0] cell_a_gy_v;
  logic [27:0] cell_b_u;
  logic [27:0] cell_b_v;
  logic [27:0] cell_b_gx_u;
  logic [27:0] cell_b_gy_u;
  logic [27:0] cell_b_gx_v;
  logic [27:0] cell_b_gy_v;
  logic cell_rows_none;
  logic [10:0] cell_row_first;
  logic [10:0] cell_row_last;
  logic cell_last;

  logic bist_request;
  logic bist_grant;
  logic bist_running;
  logic bist_busy;
  logic bist_enable;
  rect_pkg::bist_bus_t bist_bus;
  logic [MACROS-1:0] bist_select;
  logic bist_inject;
  logic bist_clear;
  logic [MACROS-1:0] bist_fail;

  logic mbist_request;
  logic [MACROS-1:0] mbist_select;
  logic mbist_inject;
  logic mbist_acknowledge;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail;

  // Reset synchronizers
  // One cycle of notice is enough in both directions, because s_axil_aclk samples
  // the core with rising edges aligned, so it never sees the clear without the notice.
  rect_reset_sync #(
    .NOTICE_LEAD(1)
  ) u_core_reset (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_rst_n),
    .reset_notice(core_reset_notice)
  );

  rect_reset_sync #(
    .NOTICE_LEAD(1)
  ) u_axil_reset (
    .clk(s_axil_aclk),
    .reset_pin_n(s_axil_aresetn),
    .test_mode(test_mode),
    .reset_n(axil_rst_n),
    .reset_notice(axil_reset_notice)
  );

  // Register file
  rect_register_file u_registers (
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(axil_rst_n),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .next_fill(next_fill),
    .next_tile_width(next_tile_width),
    .next_tile_height(next_tile_height),
    .next_frame_base(next_frame_base),
    .next_frame_stride(next_frame_stride),
    .next_frame_rows(next_frame_rows),
    .next_dem_base(next_dem_base),
    .next_dem_stride(next_dem_stride),
    .next_pose(next_pose),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .core_busy(core_busy),
    .tile_done(tile_done),
    .read_error(read_error),
    .bist_busy(bist_busy),
    .core_reset_notice(core_reset_notice),
    .perf_busy(perf_busy),
    .perf_stall(perf_stall),
    .perf_fills(perf_fills),
    .perf_beats(perf_beats)
  );

  // Tile control
  rect_tile_control u_tile_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .axil_reset_notice(axil_reset_notice),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .core_busy(core_busy),
    .tile_done(tile_done),
    .read_error(read_error),
    .next_fill(next_fill),
    .next_tile_width(next_tile_width),
    .next_tile_height(next_tile_height),
    .next_frame_base(next_frame_base),
    .next_frame_stride(next_frame_stride),
    .next_frame_rows(next_frame_rows),
    .next_dem_base(next_dem_base),
    .next_dem_stride(next_dem_stride),
    .next_pose(next_pose),
    .tile_start(tile_start),
    .tile_fill(tile_fill),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .frame_base(frame_base),
    .frame_stride(frame_stride),
    .frame_rows(frame_rows),
    .dem_base(dem_base),
    .dem_stride(dem_stride),
    .pose(pose),
    .datapath_done(datapath_done),
    .front_end_idle(front_end_idle),
    .back_end_idle(back_end_idle),
    .event_stall(event_stall),
    .event_fill(event_fill),
    .event_beat(event_beat),
    .event_read_error(event_read_error),
    .bist_request(bist_request),
    .bist_running(bist_running),
    .bist_grant(bist_grant),
    .perf_busy(perf_busy),
    .perf_stall(perf_stall),
    .perf_fills(perf_fills),
    .perf_beats(perf_beats)
  );

  // Memory BIST controller
  rect_mbist_controller #(
    .MACROS(MACROS)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(mbist_request),
    .request_select(mbist_select),
    .request_inject(mbist_inject),
    .acknowledge(mbist_acknowledge),
    .done(mbist_done),
    .fail(mbist_fail),
    .arbiter_request(bist_request),
    .arbiter_grant(bist_grant),
    .running(bist_running),
    .busy(bist_busy),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // JTAG TAP
  rect_tap #(
    .MACROS(MACROS)
  ) u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .mbist_request(mbist_request),
    .mbist_select(mbist_select),
    .mbist_inject(mbist_inject),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Projection front end
  rect_front_end u_front_end (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_start(tile_start),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .frame_rows(frame_rows),
    .dem_base(dem_base),
    .dem_stride(dem_stride),
    .pose(pose),
    .height_request_valid(height_request_valid),
    .height_request_ready(height_request_ready),
    .height_request_address(height_request_address),
    .height_request_beats(height_request_beats),
    .height_beat_valid(height_beat_valid),
    .height_beat_data(height_beat_data),
    .height_beat_error(height_beat_error),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_invalid(cell_invalid),
    .cell_a_u(cell_a_u),
    .cell_a_v(cell_a_v),
    .cell_a_gx_u(cell_a_gx_u),
    .cell_a_gy_u(cell_a_gy_u),
    .cell_a_gx_v(cell_a_gx_v),
    .cell_a_gy_v(cell_a_gy_v),
    .cell_b_u(cell_b_u),
    .cell_b_v(cell_b_v),
    .cell_b_gx_u(cell_b_gx_u),
    .cell_b_gy_u(cell_b_gy_u),
    .cell_b_gx_v(cell_b_gx_v),
    .cell_b_gy_v(cell_b_gy_v),
    .cell_rows_none(cell_rows_none),
    .cell_row_first(cell_row_first),
    .cell_row_last(cell_row_last),
    .cell_last(cell_last),
    .front_end_idle(front_end_idle),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select[1:0]),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1:0])
  );

  // Sampling back end
  rect_back_end #(
    .LANES(LANES)
  ) u_back_end (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_fill(tile_fill),
    .frame_base(frame_base),
    .frame_stride(frame_stride),
    .frame_rows(frame_rows),
    .tile_start(tile_start),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_invalid(cell_invalid),
    .cell_a_u(cell_a_u),
    .cell_a_v(cell_a_v),
    .cell_a_gx_u(cell_a_gx_u),
    .cell_a_gy_u(cell_a_gy_u),
    .cell_a_gx_v(cell_a_gx_v),
    .cell_a_gy_v(cell_a_gy_v),
    .cell_b_u(cell_b_u),
    .cell_b_v(cell_b_v),
    .cell_b_gx_u(cell_b_gx_u),
    .cell_b_gy_u(cell_b_gy_u),
    .cell_b_gx_v(cell_b_gx_v),
    .cell_b_gy_v(cell_b_gy_v),
    .cell_rows_none(cell_rows_none),
    .cell_row_first(cell_row_first),
    .cell_row_last(cell_row_last),
    .cell_last(cell_last),
    .height_request_valid(height_request_valid),
    .height_request_ready(height_request_ready),
    .height_request_address(height_request_address),
    .height_request_beats(height_request_beats),
    .height_beat_valid(height_beat_valid),
    .height_beat_data(height_beat_data),
    .height_beat_error(height_beat_error),
    .datapath_done(datapath_done),
    .back_end_idle(back_end_idle),
    .event_stall(event_stall),
    .event_fill(event_fill),
    .event_beat(event_beat),
    .event_read_error(event_read_error),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select[MACROS-1:2]),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[MACROS-1:2])
  );

  assign scan_out = '0;

endmodule
