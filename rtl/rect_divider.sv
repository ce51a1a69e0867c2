// Projection divider

module rect_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic signed [50:0] numerator,
  input  logic [38:1] divisor_start,
  input  logic [38:0] divisor_normalized,

  output logic done,
  input  logic done_ready,
  output logic [23:0] quotient,
  output logic quotient_zero
);

  localparam logic [1:0] DIGIT_ZERO = 2'd0;
  localparam logic [1:0] DIGIT_PLUS = 2'd1;
  localparam logic [1:0] DIGIT_MINUS = 2'd2;

  logic [41:0] sum_q;
  logic [41:0] carry_q;
  logic [11:0] dividend_q;
  logic [23:0] partial_q;
  logic [23:0] partial_minus_q;
  logic [3:0] count_q;
  logic busy;
  logic iterate_clock;
  logic [41:0] sum_next;
  logic [41:0] carry_next;
  logic [23:0] partial_next;
  logic [23:0] partial_minus_next;
  logic [1:0] digit [0:2];
  logic signed [41:0] remainder;
  logic remainder_negative;

  // Choose three SRT digits a cycle
  // The partial remainder stays in carry-save form and each digit comes from
  // its top four bits. The second and third digits are chosen ahead for every
  // earlier digit from a few top bits of the remainder, so the chain from one
  // digit to the next is a single select and no step waits on the wide adders.
  // Radix-8 compares or chained restoring steps would put a 40-bit carry chain
  // in every cycle, which alone takes most of the slow-corner period.
  function automatic logic [1:0] select_digit(logic [3:0] sum_top, logic [3:0] carry_top);
    logic [3:0] estimate;
    estimate = sum_top + carry_top;
    if (!estimate[3]) begin
      return DIGIT_PLUS;
    end else if (estimate == 4'b1111) begin
      return DIGIT_ZERO;
    end else begin
      return DIGIT_MINUS;
    end
  endfunction

  function automatic logic [5:0] top_addend(logic [1:0] choice, logic [5:0] divisor_bits);
    case (choice)
      DIGIT_PLUS: return ~divisor_bits;
      DIGIT_MINUS: return divisor_bits;
      default: return '0;
    endcase
  endfunction

  // Bits 39:35 of the remainder give the digit after one more step
  function automatic logic [1:0] select_next(logic [4:0] sum_bits, logic [4:0] carry_bits,
                                             logic [1:0] choice, logic [2:0] divisor_bits);
    logic [4:0] addend;
    logic [3:0] sum_top;
    logic [3:0] carry_top;
    addend = top_addend(choice, {3'b000, divisor_bits})[4:0];
    sum_top = sum_bits[4:1] ^ carry_bits[4:1] ^ addend[4:1];
    carry_top = (sum_bits[3:0] & carry_bits[3:0]) | (sum_bits[3:0] & addend[3:0])
                | (carry_bits[3:0] & addend[3:0]);
    return select_digit(sum_top, carry_top);
  endfunction

  // Bits 38:33 of the remainder give bits 39:35 after one step
  function automatic logic [9:0] step_top(logic [5:0] sum_bits, logic [5:0] carry_bits,
                                          logic [1:0] choice, logic [4:0] divisor_bits);
    logic [5:0] addend;
    logic [4:0] sum_top;
    logic [4:0] carry_top;
    addend = top_addend(choice, {1'b0, divisor_bits});
    sum_top = sum_bits[5:1] ^ carry_bits[5:1] ^ addend[5:1];
    carry_top = (sum_bits[4:0] & carry_bits[4:0]) | (sum_bits[4:0] & addend[4:0])
                | (carry_bits[4:0] & addend[4:0]);
    return {sum_top, carry_top};
  endfunction

  always_comb begin
    logic [9:0] first_top;
    logic [1:0] second_choice [0:2];
    logic [1:0] third_choice [0:2][0:2];
    digit[0] = select_digit(sum_q[40:37], carry_q[40:37]);
    for (int first = 0; first < 3; first++) begin
      second_choice[first] = select_next(sum_q[39:35], carry_q[39:35], 2'(first), divisor_normalized[38:36]);
      first_top = step_top(sum_q[38:33], carry_q[38:33], 2'(first), divisor_normalized[38:34]);
      for (int second = 0; second < 3; second++) begin
        third_choice[first][second] = select_next(first_top[9:5], first_top[4:0], 2'(second),
                                                  divisor_normalized[38:36]);
      end
    end
    digit[1] = second_choice[digit[0]];
    digit[2] = third_choice[digit[0]][digit[1]];
  end

  // Apply the digits to the full remainder
  always_comb begin
    logic [41:0] shifted_sum;
    logic [41:0] shifted_carry;
    logic [41:0] addend;
    sum_next = sum_q;
    carry_next = carry_q;
    partial_next = partial_q;
    partial_minus_next = partial_minus_q;
    for (int step = 0; step < 3; step++) begin
      shifted_sum = {sum_next[40:0], dividend_q[11 - step]};
      shifted_carry = {carry_next[40:0], (step == 0) && (count_q == 4'd0) && divisor_normalized[0]};
      case (digit[step])
        DIGIT_PLUS: addend = ~{3'b000, divisor_normalized};
        DIGIT_MINUS: addend = {3'b000, divisor_normalized};
        default: addend = '0;
      endcase
      sum_next = shifted_sum ^ shifted_carry ^ addend;
      carry_next = {(shifted_sum[40:0] & shifted_carry[40:0])
                    | (shifted_sum[40:0] & addend[40:0])
                    | (shifted_carry[40:0] & addend[40:0]), digit[step] == DIGIT_PLUS};

      // Convert the digits on the fly
      case (digit[step])
        DIGIT_PLUS: begin
          partial_minus_next = {partial_next[22:0], 1'b0};
          partial_next = {partial_next[22:0], 1'b1};
        end
        DIGIT_MINUS: begin
          partial_next = {partial_minus_next[22:0], 1'b1};
          partial_minus_next = {partial_minus_next[22:0], 1'b0};
        end
        default: begin
          partial_next = {partial_next[22:0], 1'b0};
          partial_minus_next = {partial_minus_next[22:0], 1'b1};
        end
      endcase
    end
  end

  // Iterate over eight cycles
  rect_clock_gate u_iterate_gate (
    .clk(clk),
    .enable(start || busy),
    .test_enable(scan_en),
    .gated_clk(iterate_clock)
  );

  // Load the biased dividend in carry-save form
  // The quotient bias of 2^23 adds 2^23 times the divisor to the dividend.
  // Its upper part starts the carry vector and its one low bit enters with
  // the first digit, so no wide adder forms the biased dividend.
  always_ff @(posedge iterate_clock) begin
    if (start) begin
      sum_q <= 42'($signed(numerator[50:12]));
      carry_q <= {4'b0000, divisor_start[38:1]};
      dividend_q <= numerator[11:0];
      partial_q <= '0;
      partial_minus_q <= '1;
      count_q <= '0;
    end else begin
      sum_q <= sum_next;
      carry_q <= carry_next;
      dividend_q <= {dividend_q[8:0], 3'b000};
      partial_q <= partial_next;
      partial_minus_q <= partial_minus_next;
      count_q <= count_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && (count_q == 4'd7)) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else if (done_ready) begin
      done <= 1'b0;
    end
  end

  // Step back one when the final remainder is negative
  assign remainder = sum_q + carry_q;
  assign remainder_negative = remainder < 42'sd0;

  // Remove the bias of 2^23
  assign quotient = remainder_negative ? {~partial_minus_q[23], partial_minus_q[22:0]} : {~partial_q[23], partial_q[22:0]};
  assign quotient_zero = remainder_negative ? (partial_minus_q == 24'd0) : (partial_q == 24'd0);

endmodule
