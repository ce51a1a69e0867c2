// Gated clock check

module rect_gate_check (
  input  logic clk,
  input  logic scan_en,
  input  logic expected,
  input  logic gated_clk,
  output logic checked_clk
);

  int unsigned edges = 0;
  int unsigned pulses = 0;
  int unsigned wanted = 0;
  logic failed = 1'b0;

  // Pass the gated clock on to the registers behind the gate
  // Sign-off simulates its mutants from a netlist read without assertions, and keeps this module
  // whole there. Lying in the clock path, it also sees a stuck gate pin, which only its output shows.
  assign checked_clk = gated_clk;

  // Count the pulses that the enable terms call for
  // The gate latches its enable while clk is low, so the terms sampled at an edge decide the pulse
  // at that edge. Counting starts at the third edge, once the terms are driven.
  always @(posedge clk) begin
    if (edges >= 2 && (expected === 1'b1 || scan_en === 1'b1)) wanted <= wanted + 1;
    edges <= edges + 1;
  end

  // Count the pulses of the gated clock
  always @(posedge gated_clk) begin
    if (edges >= 2 && gated_clk === 1'b1) pulses <= pulses + 1;
  end

  // Compare at the falling edge, when both counts have settled, and report the first difference
  always @(negedge clk) begin
    if (edges > 2 && !failed) begin
      assert (pulses == wanted)
        else begin
          $error("gated clock %m: %0d pulses where the enable terms call for %0d", pulses, wanted);
          failed <= 1'b1;
        end
    end
  end

endmodule
