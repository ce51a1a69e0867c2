// Line cache, one lane copy

module rect_line_cache (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Lane reads, bank k = 2 * row parity + word parity
  input  logic [3:0] read,
  input  logic [35:0] read_address,
  input  logic [2:0] read_byte,
  input  logic read_word_parity,
  output logic [1:0][15:0] pair_pixels,

  // Fill writes, even word in bits 63:0
  input  logic write,
  input  logic write_parity,
  input  logic [8:0] write_address,
  input  logic [127:0] write_data,

  // Memory BIST
  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic [3:0] bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic [3:0] bist_fail
);

  logic [63:0] read_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic bank_write;
    logic [8:0] bank_address;

    assign bank_write = write && (write_parity == 1'(k / 2));
    assign bank_address = bank_write ? write_address : read_address[k*9 +: 9];

    rect_sram_512x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(read[k]),
      .write(bank_write),
      .address(bank_address),
      .write_data(write_data[(k % 2)*64 +: 64]),
      .read_data(read_data[k]),
      .bist_enable(bist_enable),
      .bist_bus(bist_bus),
      .bist_select(bist_select[k]),
      .bist_inject(bist_inject),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[k])
    );

    // Select the pixel pair of this row parity in the channel
    if (k % 2 == 0) begin : g_pair
      rect_pair_select u_pair (
        .clk(clk),
        .scan_en(scan_en),
        .even_read(read[k]),
        .odd_read(read[k + 1]),
        .even_word(read_data[k]),
        .odd_word(read_data[k + 1]),
        .read_byte(read_byte),
        .read_word_parity(read_word_parity),
        .pair(pair_pixels[k / 2])
      );
    end
  end

endmodule
