// Reset synchronizer

module rect_reset_sync #(
  parameter int NOTICE_LEAD = 1
) (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_notice
);

  logic [1:0] sample_q;
  logic [NOTICE_LEAD-1:0] lead_q;

  // Sample the pin and delay the clear behind the notice
  // Assertion is synchronous as well, so that every register of the domain clears on one edge
  // and the related domain has seen the notice for NOTICE_LEAD cycles by then.
  always_ff @(posedge clk) begin
    sample_q <= {sample_q[0], reset_pin_n};
    lead_q[0] <= sample_q[1];
    for (int stage = 1; stage < NOTICE_LEAD; stage++) begin
      lead_q[stage] <= lead_q[stage-1];
    end
  end

  // Bypass in test mode
  assign reset_n = test_mode ? reset_pin_n : lead_q[NOTICE_LEAD-1];
  assign reset_notice = test_mode ? !reset_pin_n : !sample_q[1];

  // Check that test_mode changes only while the bypass changes neither output
  // Its paths are then static, which the flow's constraints rely on.
  assert property (@(posedge clk) (test_mode == $past(test_mode))
                   || ((reset_pin_n == lead_q[NOTICE_LEAD-1]) && (reset_pin_n == sample_q[1])));

endmodule
