// Edge walker

module rect_edge_walker #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,

  // Cell records
  input  logic cell_valid,
  output logic cell_ready,
  input  logic cell_invalid,
  input  logic [27:0] cell_a_u,
  input  logic [27:0] cell_a_v,
  input  logic [27:0] cell_a_gx_u,
  input  logic [27:0] cell_a_gy_u,
  input  logic [27:0] cell_a_gx_v,
  input  logic [27:0] cell_a_gy_v,
  input  logic [27:0] cell_b_u,
  input  logic [27:0] cell_b_v,
  input  logic [27:0] cell_b_gx_u,
  input  logic [27:0] cell_b_gy_u,
  input  logic [27:0] cell_b_gx_v,
  input  logic [27:0] cell_b_gy_v,
  input  logic cell_rows_none,
  input  logic [10:0] cell_row_first,
  input  logic [10:0] cell_row_last,
  input  logic cell_last,

  // Rows of the accepted cell
  input  logic range_space,
  output logic range_push,
  output logic range_none,
  output logic [10:0] range_first,
  output logic [10:0] range_last,

  // Spans, one generator a lane
  input  logic [LANES-1:0] span_space,
  output logic [LANES-1:0] span_push,
  output logic [LANES*28-1:0] span_u,
  output logic [LANES*28-1:0] span_v,
  output logic [LANES*28-1:0] span_step_u,
  output logic [LANES*28-1:0] span_step_v,
  output logic [LANES*3-1:0] span_count,
  output logic [LANES-1:0] span_invalid,
  output logic [LANES-1:0] span_pad,
  output logic [LANES-1:0] span_cell_end,
  output logic [LANES-1:0] span_tile_end
);

  logic active;
  logic padding;
  logic [2:0] row;
  logic [1:0] phase;
  logic [1:0] next_phase;
  logic invalid;
  logic last;

  logic [27:0] a_base_u;
  logic [27:0] a_base_v;
  logic [27:0] b_base_u;
  logic [27:0] b_base_v;
  logic [27:0] a_gradient_u;
  logic [27:0] a_gradient_v;
  logic [27:0] b_gradient_u;
  logic [27:0] b_gradient_v;
  logic [27:0] a_row_step_u;
  logic [27:0] a_row_step_v;
  logic [27:0] b_row_step_u;
  logic [27:0] b_row_step_v;
  logic [27:0] a_step_u;
  logic [27:0] a_step_v;
  logic [27:0] b_step_u;
  logic [27:0] b_step_v;

  logic accept;

  // Multiply a gradient by LANES with shifts and adds
  function automatic logic [27:0] lane_step(logic [27:0] gradient);
    logic [27:0] sum;
    sum = '0;
    for (int b = 0; b < 2; b++) begin
      if (((LANES >> b) & 1) == 1) begin
        sum = sum + (gradient << b);
      end
    end
    return sum;
  endfunction

  logic [LANES-1:0] lane_done;
  logic all_done;
  logic row_advance;

  assign cell_ready = run && !active && !padding && range_space;
  assign accept = cell_valid && cell_ready;
  assign range_push = accept;
  assign range_none = cell_rows_none;
  assign range_first = cell_row_first;
  assign range_last = cell_row_last;

  // Advance the walk phase by eight pixels a row
  always_comb begin
    next_phase = '0;
    for (int p = 0; p < LANES; p++) begin
      if (phase == 2'(p)) begin
        next_phase = 2'((p + 8) % LANES);
      end
    end
  end

  assign all_done = &lane_done;
  assign row_advance = (active || padding) && all_done;

  // Close an open group with pads when no record is waiting, so that every pixel of
  // a taken cell leaves without the next cell, and restart the walk at lane 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      padding <= 1'b0;
      row <= '0;
      phase <= '0;
    end else if (!run) begin
      active <= 1'b0;
      padding <= 1'b0;
      row <= '0;
      phase <= '0;
    end else if (accept) begin
      active <= 1'b1;
      row <= '0;
    end else if (row_advance) begin
      if (padding) begin
        padding <= 1'b0;
        phase <= '0;
      end else begin
        row <= row + 3'd1;
        phase <= next_phase;
        if (row == 3'd7) begin
          active <= 1'b0;
          padding <= (last || !cell_valid) && (next_phase != 2'd0);
        end
      end
    end
  end

  // Load the cell, step the row bases
  always_ff @(posedge clk) begin
    if (accept) begin
      invalid <= cell_invalid;
      last <= cell_last;
      a_base_u <= cell_a_u;
      a_base_v <= cell_a_v;
      b_base_u <= cell_b_u - {cell_b_gy_u[24:0], 3'b000};
      b_base_v <= cell_b_v - {cell_b_gy_v[24:0], 3'b000};
      a_gradient_u <= cell_a_gx_u;
      a_gradient_v <= cell_a_gx_v;
      b_gradient_u <= cell_b_gx_u;
      b_gradient_v <= cell_b_gx_v;
      a_row_step_u <= cell_a_gy_u;
      a_row_step_v <= cell_a_gy_v;
      b_row_step_u <= cell_b_gy_u - cell_b_gx_u;
      b_row_step_v <= cell_b_gy_v - cell_b_gx_v;
      a_step_u <= lane_step(cell_a_gx_u);
      a_step_v <= lane_step(cell_a_gx_v);
      b_step_u <= lane_step(cell_b_gx_u);
      b_step_v <= lane_step(cell_b_gx_v);
    end else if (row_advance && active) begin
      a_base_u <= a_base_u + a_row_step_u;
      a_base_v <= a_base_v + a_row_step_v;
      b_base_u <= b_base_u + b_row_step_u;
      b_base_v <= b_base_v + b_row_step_v;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_generator
    rect_span_generator #(
      .LANES(LANES),
      .LANE(k)
    ) u_span_generator (
      .clk(clk),
      .rst_n(rst_n),
      .plan_load(accept || row_advance),
      .plan_row(accept ? 3'd0 : row + 3'd1),
      .plan_phase(accept ? phase : next_phase),
      .row_valid(active),
      .phase(phase),
      .pad_valid(padding),
      .row_advance(row_advance),
      .a_base_u(a_base_u),
      .a_base_v(a_base_v),
      .b_base_u(b_base_u),
      .b_base_v(b_base_v),
      .a_gradient_u(a_gradient_u),
      .a_gradient_v(a_gradient_v),
      .b_gradient_u(b_gradient_u),
      .b_gradient_v(b_gradient_v),
      .a_step_u(a_step_u),
      .a_step_v(a_step_v),
      .b_step_u(b_step_u),
      .b_step_v(b_step_v),
      .invalid(invalid),
      .last(last),
      .space(span_space[k]),
      .done(lane_done[k]),
      .span_push(span_push[k]),
      .span_u(span_u[k*28 +: 28]),
      .span_v(span_v[k*28 +: 28]),
      .span_step_u(span_step_u[k*28 +: 28]),
      .span_step_v(span_step_v[k*28 +: 28]),
      .span_count(span_count[k*3 +: 3]),
      .span_invalid(span_invalid[k]),
      .span_pad(span_pad[k]),
      .span_cell_end(span_cell_end[k]),
      .span_tile_end(span_tile_end[k])
    );
  end

endmodule
