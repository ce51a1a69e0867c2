// Triangle setup

module rect_triangle_setup (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tile_start,
  input  logic [11:0] frame_rows,

  input  logic corner_valid,
  output logic corner_ready,
  input  logic [23:0] corner_nw_u,
  input  logic [23:0] corner_nw_v,
  input  logic [23:0] corner_ne_u,
  input  logic [23:0] corner_ne_v,
  input  logic [23:0] corner_sw_u,
  input  logic [23:0] corner_sw_v,
  input  logic [23:0] corner_se_u,
  input  logic [23:0] corner_se_v,
  input  logic corner_last,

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
  output logic cell_last
);

  import rect_pkg::*;

  logic busy_q;
  logic [3:0] step_q;
  logic start;
  logic finish;

  logic [23:0] minuend_u;
  logic [23:0] subtrahend_u;
  logic [23:0] minuend_v;
  logic [23:0] subtrahend_v;
  logic signed [24:0] difference_u;
  logic signed [24:0] difference_v;
  logic signed [24:0] gradient [0:7];
  logic [3:0] gradient_clock;

  logic signed [11:0] corner_u_integer;
  logic signed [11:0] corner_v_integer;
  logic signed [11:0] min_u_q;
  logic signed [11:0] max_u_q;
  logic signed [11:0] min_v_q;
  logic signed [11:0] max_v_q;

  logic any_invalid;
  logic signed [12:0] last_row;
  logic signed [12:0] row_limit;
  logic [10:0] row_first;
  logic [10:0] row_last;
  logic rows_none;
  logic record_clock;

  // Run one step a cycle
  assign start = !busy_q && corner_valid && (!cell_valid || cell_ready);
  assign finish = busy_q && (step_q == 4'd4);
  assign corner_ready = finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (tile_start) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      step_q <= '0;
    end else if (finish) begin
      busy_q <= 1'b0;
    end else if (busy_q) begin
      step_q <= step_q + 4'd1;
    end
  end

  // Take one vertex difference of u and v a step
  always_comb begin
    case (step_q[1:0])
      2'd0: begin
        minuend_u = corner_ne_u;
        subtrahend_u = corner_nw_u;
        minuend_v = corner_ne_v;
        subtrahend_v = corner_nw_v;
      end
      2'd1: begin
        minuend_u = corner_sw_u;
        subtrahend_u = corner_nw_u;
        minuend_v = corner_sw_v;
        subtrahend_v = corner_nw_v;
      end
      2'd2: begin
        minuend_u = corner_se_u;
        subtrahend_u = corner_sw_u;
        minuend_v = corner_se_v;
        subtrahend_v = corner_sw_v;
      end
      default: begin
        minuend_u = corner_se_u;
        subtrahend_u = corner_ne_u;
        minuend_v = corner_se_v;
        subtrahend_v = corner_ne_v;
      end
    endcase
    difference_u = 25'($signed(minuend_u)) - 25'($signed(subtrahend_u));
    difference_v = 25'($signed(minuend_v)) - 25'($signed(subtrahend_v));
  end

  for (genvar field = 0; field < 4; field++) begin : g_gradient
    logic signed [24:0] gradient_u_q;
    logic signed [24:0] gradient_v_q;

    rect_clock_gate u_gradient_gate (
      .clk(clk),
      .enable(busy_q && (step_q == 4'(field))),
      .test_enable(scan_en),
      .gated_clk(gradient_clock[field])
    );

    always_ff @(posedge gradient_clock[field]) begin
      gradient_u_q <= difference_u;
      gradient_v_q <= difference_v;
    end

    assign gradient[field] = gradient_u_q;
    assign gradient[field + 4] = gradient_v_q;
  end

  // Find the corner extremes in whole pixels
  always_comb begin
    case (step_q[1:0])
      2'd0: begin corner_u_integer = corner_nw_u[23:12]; corner_v_integer = corner_nw_v[23:12]; end
      2'd1: begin corner_u_integer = corner_ne_u[23:12]; corner_v_integer = corner_ne_v[23:12]; end
      2'd2: begin corner_u_integer = corner_sw_u[23:12]; corner_v_integer = corner_sw_v[23:12]; end
      default: begin corner_u_integer = corner_se_u[23:12]; corner_v_integer = corner_se_v[23:12]; end
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy_q && (step_q == 4'd0)) begin
      min_u_q <= corner_u_integer;
      max_u_q <= corner_u_integer;
      min_v_q <= corner_v_integer;
      max_v_q <= corner_v_integer;
    end else if (busy_q && (step_q < 4'd4)) begin
      if (corner_u_integer < min_u_q) begin
        min_u_q <= corner_u_integer;
      end
      if (corner_u_integer > max_u_q) begin
        max_u_q <= corner_u_integer;
      end
      if (corner_v_integer < min_v_q) begin
        min_v_q <= corner_v_integer;
      end
      if (corner_v_integer > max_v_q) begin
        max_v_q <= corner_v_integer;
      end
    end
  end

  // Clamp the row range to the frame
  // A cell whose rows all lie outside the frame, or whose columns leave no
  // 2 x 2 neighbourhood inside it, needs no row and gets zero range fields.
  assign any_invalid = (corner_nw_u == INVALID_COORD) || (corner_ne_u == INVALID_COORD)
                       || (corner_sw_u == INVALID_COORD) || (corner_se_u == INVALID_COORD);
  assign row_limit = $signed({1'b0, frame_rows}) - 13'sd1;
  assign last_row = 13'(max_v_q) + 13'sd1;

  always_comb begin
    rows_none = any_invalid || (last_row < 13'sd0) || (13'(min_v_q) > row_limit)
                || (max_u_q < 12'sd0) || (min_u_q > 12'sd1022);

    if (rows_none || (min_v_q < 12'sd0)) begin
      row_first = 11'd0;
    end else begin
      row_first = 11'(min_v_q);
    end

    if (rows_none) begin
      row_last = 11'd0;
    end else if (last_row > row_limit) begin
      row_last = row_limit[10:0];
    end else begin
      row_last = last_row[10:0];
    end
  end

  // Register the rest of the record
  rect_clock_gate u_record_gate (
    .clk(clk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    cell_invalid <= any_invalid;
    cell_a_u <= {{1{corner_nw_u[23]}}, corner_nw_u, 3'b000};
    cell_a_v <= {{1{corner_nw_v[23]}}, corner_nw_v, 3'b000};
    cell_b_u <= {{1{corner_se_u[23]}}, corner_se_u, 3'b000};
    cell_b_v <= {{1{corner_se_v[23]}}, corner_se_v, 3'b000};
    cell_rows_none <= rows_none;
    cell_row_first <= row_first;
    cell_row_last <= row_last;
    cell_last <= corner_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else if (tile_start) begin
      cell_valid <= 1'b0;
    end else if (finish) begin
      cell_valid <= 1'b1;
    end else if (cell_ready) begin
      cell_valid <= 1'b0;
    end
  end

  assign cell_a_gx_u = 28'(gradient[0]);
  assign cell_a_gy_u = 28'(gradient[1]);
  assign cell_b_gx_u = 28'(gradient[2]);
  assign cell_b_gy_u = 28'(gradient[3]);
  assign cell_a_gx_v = 28'(gradient[4]);
  assign cell_a_gy_v = 28'(gradient[5]);
  assign cell_b_gx_v = 28'(gradient[6]);
  assign cell_b_gy_v = 28'(gradient[7]);

endmodule
