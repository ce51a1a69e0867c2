// Post projection

module rect_projection (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tile_start,
  input  logic signed [23:0] pose [0:11],

  input  logic post_valid,
  output logic post_ready,
  input  logic signed [15:0] post_height,
  input  logic post_error,
  input  logic post_row_last,

  output logic result_valid,
  input  logic result_ready,
  output logic [23:0] result_u,
  output logic [23:0] result_v
);

  import rect_pkg::*;

  logic accept;
  logic [3:0] step_q;
  logic signed [15:0] height_q;
  logic error_q;
  logic row_last_q;
  logic input_clock;

  logic [1:0] multiply_row;
  logic signed [23:0] multiply_coefficient_q;
  logic signed [8:0] multiply_height_q;
  logic signed [32:0] product_q;
  logic signed [32:0] product_low_q;
  logic low_clock;

  logic sum_enable;
  logic signed [39:0] sum;
  logic signed [32:0] accumulator_q [0:2];
  logic signed [32:0] row_start_q [0:2];
  logic signed [32:0] accumulator_next;
  logic signed [23:0] increment_q;
  logic [1:0] increment_row;
  logic accumulator_clock;
  logic row_start_clock;

  logic signed [39:0] w_q;
  logic signed [39:0] up_q;
  logic signed [39:0] vp_q;
  logic w_clock;
  logic up_clock;
  logic vp_clock;
  logic signed [28:0] check_upper;
  logic check_in_range;
  logic w_positive;
  logic u_in_range_q;

  logic operands_valid_q;
  logic operands_invalid_q;
  logic [5:0] normalize_shift;
  logic signed [50:0] numerator_normalized;
  logic [38:0] divisor_shifted;
  logic [38:0] divisor_normalized_q;
  logic invalid_u_q;
  logic start_clock;
  logic start_u;
  logic start_v_q;
  logic capture_u;
  logic capture_v;
  logic pending_u_q;
  logic pending_v_q;
  logic captured_u_q;
  logic invalid_result_q;

  logic done_u;
  logic [23:0] quotient_u;
  logic quotient_u_zero;
  logic done_v;
  logic [23:0] quotient_v;
  logic quotient_v_zero;
  logic result_u_clock;
  logic result_v_clock;

  // Accept a post when the operand stage will be free
  assign post_ready = (step_q == 4'd0) && (!operands_valid_q || start_u);
  assign accept = post_valid && post_ready;

  rect_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    height_q <= post_height;
    error_q <= post_error;
    row_last_q <= post_row_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      step_q <= '0;
    end else if (accept) begin
      step_q <= 4'd1;
    end else if (step_q == 4'd8) begin
      step_q <= '0;
    end else if (step_q != 4'd0) begin
      step_q <= step_q + 4'd1;
    end
  end

  // Multiply one height byte a step
  // Rows run in the order w, u, v so that w' is ready first, and each row
  // takes its low byte first. Both operands are registered one step ahead.
  always_comb begin
    if (step_q <= 4'd1) begin
      multiply_row = 2'd2;
    end else if (step_q <= 4'd3) begin
      multiply_row = 2'd0;
    end else begin
      multiply_row = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    multiply_coefficient_q <= pose[4 * multiply_row + 2];
    if (accept) begin
      multiply_height_q <= $signed({1'b0, post_height[7:0]});
    end else if (!step_q[0]) begin
      multiply_height_q <= $signed({1'b0, height_q[7:0]});
    end else begin
      multiply_height_q <= 9'($signed(height_q[15:8]));
    end
    product_q <= multiply_coefficient_q * multiply_height_q;
  end

  rect_clock_gate u_low_gate (
    .clk(clk),
    .enable((step_q == 4'd2) || (step_q == 4'd4) || (step_q == 4'd6)),
    .test_enable(scan_en),
    .gated_clk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    product_low_q <= product_q;
  end

  // Add the row and column terms
  // The accumulators rotate after each of w', u' and v', so the one being
  // summed is always in slot 0 and no select sits in front of the adder.
  assign sum_enable = (step_q == 4'd3) || (step_q == 4'd5) || (step_q == 4'd7);
  assign sum = 40'(accumulator_q[0]) + (40'(product_q) <<< 8) + 40'(product_low_q);

  // Pick the next increment one step ahead
  always_comb begin
    case (step_q)
      4'd2: increment_row = 2'd2;
      4'd4: increment_row = 2'd0;
      default: increment_row = 2'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    increment_q <= row_last_q ? pose[4 * increment_row + 1] : pose[4 * increment_row];
  end

  // Step the accumulators to the next post
  assign accumulator_next = (row_last_q ? row_start_q[0] : accumulator_q[0]) + 33'(increment_q);

  rect_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(tile_start || sum_enable),
    .test_enable(scan_en),
    .gated_clk(accumulator_clock)
  );

  rect_clock_gate u_row_start_gate (
    .clk(clk),
    .enable(tile_start || (sum_enable && row_last_q)),
    .test_enable(scan_en),
    .gated_clk(row_start_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (tile_start) begin
      accumulator_q[0] <= 33'(pose[11]);
      accumulator_q[1] <= 33'(pose[3]);
      accumulator_q[2] <= 33'(pose[7]);
    end else begin
      accumulator_q[0] <= accumulator_q[1];
      accumulator_q[1] <= accumulator_q[2];
      accumulator_q[2] <= accumulator_next;
    end
  end

  always_ff @(posedge row_start_clock) begin
    if (tile_start) begin
      row_start_q[0] <= 33'(pose[11]);
      row_start_q[1] <= 33'(pose[3]);
      row_start_q[2] <= 33'(pose[7]);
    end else begin
      row_start_q[0] <= row_start_q[1];
      row_start_q[1] <= row_start_q[2];
      row_start_q[2] <= accumulator_next;
    end
  end

  // Keep w', u' and v' for the dividers
  rect_clock_gate u_w_gate (
    .clk(clk),
    .enable(step_q == 4'd3),
    .test_enable(scan_en),
    .gated_clk(w_clock)
  );

  rect_clock_gate u_up_gate (
    .clk(clk),
    .enable(step_q == 4'd5),
    .test_enable(scan_en),
    .gated_clk(up_clock)
  );

  rect_clock_gate u_vp_gate (
    .clk(clk),
    .enable(step_q == 4'd7),
    .test_enable(scan_en),
    .gated_clk(vp_clock)
  );

  always_ff @(posedge w_clock) begin
    w_q <= sum;
  end

  always_ff @(posedge up_clock) begin
    up_q <= sum;
  end

  always_ff @(posedge vp_clock) begin
    vp_q <= sum;
  end

  // Check the quotient range before dividing
  // A quotient lies in range when -2^11 w' <= u' < 2^11 w', which is checked
  // on u'/2^11 rounded down, for u in step 6 and for v in step 8.
  assign check_upper = (step_q == 4'd6) ? up_q[39:11] : vp_q[39:11];
  assign check_in_range = (41'(check_upper) + 41'(w_q) >= 41'sd0) && (40'(check_upper) < w_q);
  assign w_positive = !w_q[39] && (w_q != 40'sd0);

  always_ff @(posedge clk) begin
    if (step_q == 4'd6) begin
      u_in_range_q <= check_in_range;
    end
    if (step_q == 4'd8) begin
      operands_invalid_q <= error_q || !w_positive || !u_in_range_q || !check_in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      operands_valid_q <= 1'b0;
    end else if (step_q == 4'd8) begin
      operands_valid_q <= 1'b1;
    end else if (start_u) begin
      operands_valid_q <= 1'b0;
    end
  end

  // Normalize both numerators with one shifter
  // The v divider starts one cycle after the u divider and takes the shifter
  // then. Both shifts use w', which holds until step 3 of the next post.
  always_comb begin
    normalize_shift = 6'd38;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (w_q[bit_index]) begin
        normalize_shift = 6'(38 - bit_index);
      end
    end
  end

  assign divisor_shifted = w_q[38:0] << normalize_shift;
  assign numerator_normalized = 51'(start_v_q ? vp_q : up_q) <<< normalize_shift;

  // Start and capture the dividers
  assign capture_u = pending_u_q && done_u && (!result_valid || result_ready);
  assign capture_v = pending_v_q && done_v && captured_u_q;
  assign start_u = operands_valid_q && (!pending_u_q || capture_u);

  rect_clock_gate u_start_gate (
    .clk(clk),
    .enable(start_u),
    .test_enable(scan_en),
    .gated_clk(start_clock)
  );

  always_ff @(posedge start_clock) begin
    divisor_normalized_q <= divisor_shifted;
    invalid_u_q <= operands_invalid_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      start_v_q <= 1'b0;
      pending_u_q <= 1'b0;
      pending_v_q <= 1'b0;
      captured_u_q <= 1'b0;
    end else begin
      start_v_q <= start_u;
      if (start_u) begin
        pending_u_q <= 1'b1;
      end else if (capture_u) begin
        pending_u_q <= 1'b0;
      end
      if (start_v_q) begin
        pending_v_q <= 1'b1;
      end else if (capture_v) begin
        pending_v_q <= 1'b0;
      end
      if (capture_u) begin
        captured_u_q <= 1'b1;
      end else if (capture_v) begin
        captured_u_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_u) begin
      invalid_result_q <= invalid_u_q || quotient_u_zero;
    end
  end

  rect_divider u_divider_u (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start_u),
    .numerator(numerator_normalized),
    .divisor_start(divisor_shifted[38:1]),
    .divisor_normalized(divisor_normalized_q),
    .done(done_u),
    .done_ready(capture_u),
    .quotient(quotient_u),
    .quotient_zero(quotient_u_zero)
  );

  rect_divider u_divider_v (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start_v_q),
    .numerator(numerator_normalized),
    .divisor_start(divisor_shifted[38:1]),
    .divisor_normalized(divisor_normalized_q),
    .done(done_v),
    .done_ready(capture_v),
    .quotient(quotient_v),
    .quotient_zero(quotient_v_zero)
  );

  // Hold the result for the previous-row buffer
  rect_clock_gate u_result_u_gate (
    .clk(clk),
    .enable(capture_u || capture_v),
    .test_enable(scan_en),
    .gated_clk(result_u_clock)
  );

  rect_clock_gate u_result_v_gate (
    .clk(clk),
    .enable(capture_v),
    .test_enable(scan_en),
    .gated_clk(result_v_clock)
  );

  always_ff @(posedge result_u_clock) begin
    if (capture_v) begin
      if (invalid_result_q || quotient_v_zero) begin
        result_u <= INVALID_COORD;
      end
    end else begin
      result_u <= quotient_u;
    end
  end

  always_ff @(posedge result_v_clock) begin
    result_v <= (invalid_result_q || quotient_v_zero) ? 24'd0 : quotient_v;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      result_valid <= 1'b0;
    end else if (capture_v) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

endmodule
