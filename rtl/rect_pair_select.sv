// Line-cache pixel pair select

module rect_pair_select (
  input  logic clk,
  input  logic scan_en,

  input  logic even_read,
  input  logic odd_read,
  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic [2:0] read_byte,
  input  logic read_word_parity,

  output logic [15:0] pair
);

  logic even_read_q;
  logic odd_read_q;
  logic even_clock;
  logic odd_clock;
  logic even_capture_clock;
  logic odd_capture_clock;
  logic [63:0] even_capture;
  logic [63:0] odd_capture;
  logic [2:0] capture_byte;
  logic capture_word_parity;
  logic [127:0] words;

  // Capture right at the macro outputs, only after a read of the bank
  // A word that was not read this time keeps its last capture, which is also what a lane served
  // early in a split group needs when the group leaves.
  always_ff @(posedge clk) begin
    even_read_q <= even_read;
    odd_read_q <= odd_read;
    capture_byte <= read_byte;
    capture_word_parity <= read_word_parity;
  end

  rect_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_read_q),
    .test_enable(scan_en),
    .gated_clk(even_clock)
  );

  rect_clock_gate u_odd_gate (
    .clk(clk),
    .enable(odd_read_q),
    .test_enable(scan_en),
    .gated_clk(odd_clock)
  );

  // Check that each capture clock pulses exactly in the cycle after its bank's read
  rect_capture_check u_even_check (
    .clk(clk),
    .scan_en(scan_en),
    .read(even_read),
    .gated_clk(even_clock),
    .capture_clk(even_capture_clock)
  );

  rect_capture_check u_odd_check (
    .clk(clk),
    .scan_en(scan_en),
    .read(odd_read),
    .gated_clk(odd_clock),
    .capture_clk(odd_capture_clock)
  );

  always_ff @(posedge even_capture_clock) begin
    even_capture <= even_word;
  end

  always_ff @(posedge odd_capture_clock) begin
    odd_capture <= odd_word;
  end

  // Pick pixels x and x + 1 beside the capture registers, so that only 16 bits
  // a row parity run from the channel to the lane
  assign words = capture_word_parity ? {even_capture, odd_capture} : {odd_capture, even_capture};
  assign pair = words[{1'b0, capture_byte, 3'b000} +: 16];

endmodule
