// Line-cache pixel pair select

module rect_pair_select (
  input  logic clk,

  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic [2:0] read_byte,
  input  logic read_word_parity,

  output logic [15:0] pair
);

  logic [63:0] even_capture;
  logic [63:0] odd_capture;
  logic [2:0] capture_byte;
  logic capture_word_parity;
  logic [127:0] words;

  // Capture right at the macro outputs. A_DOUT holds between reads, so a lane
  // served early in a split group still presents its words when the group leaves.
  always_ff @(posedge clk) begin
    even_capture <= even_word;
    odd_capture <= odd_word;
    capture_byte <= read_byte;
    capture_word_parity <= read_word_parity;
  end

  // Pick pixels x and x + 1 beside the capture registers, so that only 16 bits
  // a row parity run from the channel to the lane
  assign words = capture_word_parity ? {even_capture, odd_capture} : {odd_capture, even_capture};
  assign pair = words[{1'b0, capture_byte, 3'b000} +: 16];

endmodule
