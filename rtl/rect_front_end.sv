// Projection front end

module rect_front_end (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tile_start,
  input  logic [7:0] tile_width,
  input  logic [7:0] tile_height,
  input  logic [11:0] frame_rows,
  input  logic [31:4] dem_base,
  input  logic [15:4] dem_stride,
  input  logic signed [23:0] pose [0:11],

  output logic height_request_valid,
  input  logic height_request_ready,
  output logic [31:4] height_request_address,
  output logic [2:0] height_request_beats,
  input  logic height_beat_valid,
  input  logic [127:0] height_beat_data,
  input  logic height_beat_error,

  output logic cell_valid,
  input  logic cell_ready,
  output logic cell_invalid,
  output logic signed [27:0] cell_a_u,
  output logic signed [27:0] cell_a_v,
  output logic signed [27:0] cell_a_gx_u,
  output logic signed [27:0] cell_a_gy_u,
  output logic signed [27:0] cell_a_gx_v,
  output logic signed [27:0] cell_a_gy_v,
  output logic signed [27:0] cell_b_u,
  output logic signed [27:0] cell_b_v,
  output logic signed [27:0] cell_b_gx_u,
  output logic signed [27:0] cell_b_gy_u,
  output logic signed [27:0] cell_b_gx_v,
  output logic signed [27:0] cell_b_gy_v,
  output logic cell_rows_none,
  output logic [10:0] cell_row_first,
  output logic [10:0] cell_row_last,
  output logic cell_last,

  output logic front_end_idle,

  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic [1:0] bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic [1:0] bist_fail
);

  logic post_valid;
  logic post_ready;
  logic signed [15:0] post_height;
  logic post_error;
  logic post_row_last;

  logic result_valid;
  logic result_ready;
  logic [23:0] result_u;
  logic [23:0] result_v;

  logic corner_valid;
  logic corner_ready;
  logic [23:0] corner_nw_u;
  logic [23:0] corner_nw_v;
  logic [23:0] corner_ne_u;
  logic [23:0] corner_ne_v;
  logic [23:0] corner_sw_u;
  logic [23:0] corner_sw_v;
  logic [23:0] corner_se_u;
  logic [23:0] corner_se_v;
  logic corner_last;

  logic busy_q;

  rect_height_stage u_height_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_start(tile_start),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .dem_base(dem_base),
    .dem_stride(dem_stride),
    .height_request_valid(height_request_valid),
    .height_request_ready(height_request_ready),
    .height_request_address(height_request_address),
    .height_request_beats(height_request_beats),
    .height_beat_valid(height_beat_valid),
    .height_beat_data(height_beat_data),
    .height_beat_error(height_beat_error),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_height(post_height),
    .post_error(post_error),
    .post_row_last(post_row_last),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select[0]),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  rect_projection u_projection (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_start(tile_start),
    .pose(pose),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_height(post_height),
    .post_error(post_error),
    .post_row_last(post_row_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_u(result_u),
    .result_v(result_v)
  );

  rect_prev_row u_prev_row (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_start(tile_start),
    .tile_width(tile_width),
    .tile_height(tile_height),
    .post_valid(result_valid),
    .post_ready(result_ready),
    .post_u(result_u),
    .post_v(result_v),
    .corner_valid(corner_valid),
    .corner_ready(corner_ready),
    .corner_nw_u(corner_nw_u),
    .corner_nw_v(corner_nw_v),
    .corner_ne_u(corner_ne_u),
    .corner_ne_v(corner_ne_v),
    .corner_sw_u(corner_sw_u),
    .corner_sw_v(corner_sw_v),
    .corner_se_u(corner_se_u),
    .corner_se_v(corner_se_v),
    .corner_last(corner_last),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select[1]),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  rect_triangle_setup u_triangle_setup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tile_start(tile_start),
    .frame_rows(frame_rows),
    .corner_valid(corner_valid),
    .corner_ready(corner_ready),
    .corner_nw_u(corner_nw_u),
    .corner_nw_v(corner_nw_v),
    .corner_ne_u(corner_ne_u),
    .corner_ne_v(corner_ne_v),
    .corner_sw_u(corner_sw_u),
    .corner_sw_v(corner_sw_v),
    .corner_se_u(corner_se_u),
    .corner_se_v(corner_se_v),
    .corner_last(corner_last),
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
    .cell_last(cell_last)
  );

  // Report idle once the last record has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (tile_start) begin
      busy_q <= 1'b1;
    end else if (cell_valid && cell_ready && cell_last) begin
      busy_q <= 1'b0;
    end
  end

  assign front_end_idle = !busy_q;

endmodule
