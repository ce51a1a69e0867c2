// Lane span generator

module rect_span_generator #(
  parameter int LANES = 2,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Pixel row of the walker, planned one cycle ahead
  input  logic plan_load,
  input  logic [2:0] plan_row,
  input  logic [1:0] plan_phase,
  input  logic row_valid,
  input  logic [1:0] phase,
  input  logic pad_valid,
  input  logic row_advance,
  input  logic [27:0] a_base_u,
  input  logic [27:0] a_base_v,
  input  logic [27:0] b_base_u,
  input  logic [27:0] b_base_v,
  input  logic [27:0] a_gradient_u,
  input  logic [27:0] a_gradient_v,
  input  logic [27:0] b_gradient_u,
  input  logic [27:0] b_gradient_v,
  input  logic [27:0] a_step_u,
  input  logic [27:0] a_step_v,
  input  logic [27:0] b_step_u,
  input  logic [27:0] b_step_v,
  input  logic invalid,
  input  logic last,

  input  logic space,
  output logic done,

  output logic span_push,
  output logic [27:0] span_u,
  output logic [27:0] span_v,
  output logic [27:0] span_step_u,
  output logic [27:0] span_step_v,
  output logic [2:0] span_count,
  output logic span_invalid,
  output logic span_pad,
  output logic span_cell_end,
  output logic span_tile_end
);

  logic [1:0] first_x;
  logic [2:0] count_a;
  logic [2:0] count_b;
  logic [3:0] first_b;
  logic [3:0] last_b;
  logic [1:0] offset_b;

  logic [1:0] offset_a_q;
  logic [1:0] offset_b_q;
  logic [2:0] count_a_q;
  logic [2:0] count_b_q;
  logic ends_cell_q;
  logic a_pending;
  logic b_pending;
  logic pad_sent;

  logic choose_a;
  logic choose_b;
  logic choose_pad;
  logic [1:0] offset;
  logic [27:0] base_u;
  logic [27:0] base_v;
  logic [27:0] gradient_u;
  logic [27:0] gradient_v;
  logic [27:0] offset_u;
  logic [27:0] offset_v;

  // Count the lane's pixels on either side of the diagonal in the next row
  always_comb begin
    logic [3:0] split;
    logic found;
    first_x = '0;
    for (int p = 0; p < LANES; p++) begin
      if (plan_phase == 2'(p)) begin
        first_x = 2'((LANE + LANES - p) % LANES);
      end
    end
    split = 4'd8 - {1'b0, plan_row};
    count_a = '0;
    count_b = '0;
    first_b = '0;
    last_b = '0;
    found = 1'b0;
    for (int x = 0; x < 8; x++) begin
      if ((x % LANES) == int'(first_x)) begin
        if (4'(x) < split) begin
          count_a = count_a + 3'd1;
        end else begin
          if (!found) begin
            first_b = 4'(x);
          end
          found = 1'b1;
          last_b = 4'(x);
          count_b = count_b + 3'd1;
        end
      end
    end
    offset_b = 2'(first_b - split);
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      offset_a_q <= first_x;
      offset_b_q <= offset_b;
      count_a_q <= count_a;
      count_b_q <= count_b;
      ends_cell_q <= (plan_row == 3'd7) && (last_b == 4'd7);
    end
  end

  // Issue one span a cycle, triangle A first
  assign choose_a = row_valid && a_pending;
  assign choose_b = row_valid && !a_pending && b_pending;
  assign choose_pad = pad_valid && (LANE >= int'(phase)) && !pad_sent;
  assign span_push = space && (choose_a || choose_b || choose_pad);
  assign done = !((choose_a && !(space && !b_pending))
                  || (choose_b && !space)
                  || (choose_pad && !space));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
    end else if (plan_load) begin
      a_pending <= count_a != 3'd0;
      b_pending <= count_b != 3'd0;
    end else if (span_push && choose_a) begin
      a_pending <= 1'b0;
    end else if (span_push && choose_b) begin
      b_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_advance) begin
      pad_sent <= 1'b0;
    end else if (span_push && choose_pad) begin
      pad_sent <= 1'b1;
    end
  end

  // Add 0, 1 or 2 gradients to the row base
  assign offset = choose_a ? offset_a_q : offset_b_q;
  assign base_u = choose_a ? a_base_u : b_base_u;
  assign base_v = choose_a ? a_base_v : b_base_v;
  assign gradient_u = choose_a ? a_gradient_u : b_gradient_u;
  assign gradient_v = choose_a ? a_gradient_v : b_gradient_v;

  always_comb begin
    case (offset)
      2'd1: begin
        offset_u = gradient_u;
        offset_v = gradient_v;
      end
      2'd2: begin
        offset_u = {gradient_u[26:0], 1'b0};
        offset_v = {gradient_v[26:0], 1'b0};
      end
      default: begin
        offset_u = '0;
        offset_v = '0;
      end
    endcase
  end

  assign span_u = base_u + offset_u;
  assign span_v = base_v + offset_v;

  assign span_step_u = choose_a ? a_step_u : b_step_u;
  assign span_step_v = choose_a ? a_step_v : b_step_v;
  assign span_count = choose_a ? count_a_q : (choose_b ? count_b_q : 3'd1);
  assign span_invalid = invalid || choose_pad;
  assign span_pad = choose_pad;
  assign span_cell_end = choose_b && ends_cell_q;
  assign span_tile_end = span_cell_end && last;

endmodule
