// Capture clock check

module rect_capture_check (
  input  logic clk,
  input  logic scan_en,
  input  logic read,
  input  logic gated_clk,
  output logic capture_clk
);

  int unsigned edges = 0;
  int unsigned pulses = 0;
  int unsigned expected = 0;
  logic read_q = 1'b0;
  logic failed = 1'b0;

  // Pass the gated clock on to the capture registers
  // Sign-off simulates its mutants from a netlist read without assertions, and keeps this module
  // whole there. Lying in the clock path, it also sees a stuck gate pin, which only its output shows.
  assign capture_clk = gated_clk;

  // Count the pulses that the macro's reads call for
  // The gate latches its enable at a clock edge, so a read sampled by the macro at one edge calls
  // for a pulse at the next. Counting starts at the third edge, once both registers hold the read.
  always @(posedge clk) begin
    if (edges >= 2 && (read_q === 1'b1 || scan_en === 1'b1)) expected <= expected + 1;
    read_q <= read;
    edges <= edges + 1;
  end

  // Count the pulses of the gated clock
  always @(posedge gated_clk) begin
    if (edges >= 2 && gated_clk === 1'b1) pulses <= pulses + 1;
  end

  // Compare at the falling edge, when both counts have settled, and report the first difference
  always @(negedge clk) begin
    if (edges > 2 && !failed) begin
      assert (pulses == expected)
        else begin
          $error("capture clock %m: %0d pulses where the reads call for %0d", pulses, expected);
          failed <= 1'b1;
        end
    end
  end

endmodule
