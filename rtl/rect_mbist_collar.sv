// Memory BIST collar

module rect_mbist_collar #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic bist_fail,

  output logic macro_bist_enable,
  output logic macro_bist_men,
  output logic macro_bist_wen,
  output logic macro_bist_ren,
  output logic [ADDR_W-1:0] macro_bist_address,
  output logic [DATA_W-1:0] macro_bist_data_in,
  input  logic [DATA_W-1:0] macro_data_out
);

  localparam int BUS_ADDR_W = 9;

  rect_pkg::bist_bus_t bus_q;
  logic select_q;
  logic inject_q;
  logic in_range;
  logic access;
  logic [DATA_W-1:0] pattern;

  logic check_read_q;
  logic check_data_q;
  logic [DATA_W-1:0] expect_read_q;
  logic [DATA_W-1:0] expect_data_q;
  logic [DATA_W-1:0] capture_q;
  logic [DATA_W-1:0] observed;
  logic fail_q;

  logic gate_enable;
  logic gated_clk;
  logic collar_clk;

  // Clock the collar only for its own runs, every clear and the reset
  // The clear opens every collar, so that an unselected collar drops its select and its fail flag
  // before the run begins. The synchronous reset needs an edge, so it opens the gate too.
  assign gate_enable = (bist_bus.running & bist_select) | bist_clear | ~rst_n;

  rect_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Check that the collar clock pulses only where its enable terms call for it
  // The checker gets its own copy of the terms, so that a fault in the gate's enable shows.
  rect_gate_check u_gate_check (
    .clk(clk),
    .scan_en(scan_en),
    .expected((bist_bus.running & bist_select) | bist_clear | ~rst_n),
    .gated_clk(gated_clk),
    .checked_clk(collar_clk)
  );

  // Retime the broadcast at the macro
  always_ff @(posedge collar_clk) begin
    if (!rst_n) begin
      bus_q <= '0;
      select_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      bus_q <= bist_bus;
      select_q <= bist_select;
      inject_q <= bist_inject;
    end
  end

  // Skip addresses beyond a shallow macro
  generate
    if (ADDR_W < BUS_ADDR_W) begin : g_shallow
      assign in_range = bus_q.address[BUS_ADDR_W-1:ADDR_W] == '0;
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  assign access = bist_enable & select_q & in_range;

  // Build the background word
  // The column background alternates with A[0] and the bit index. The physical one alternates
  // with A[0] along a row and A[2] between rows, the same for every bit of the word.
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      case (bus_q.background)
        rect_pkg::BACKGROUND_COLUMN:
          pattern[bit_index] = bus_q.polarity ^ bus_q.address[0] ^ bit_index[0];
        rect_pkg::BACKGROUND_PHYSICAL:
          pattern[bit_index] = bus_q.polarity ^ bus_q.address[0] ^ bus_q.address[2];
        default:
          pattern[bit_index] = bus_q.polarity;
      endcase
    end
  end

  // Drive the macro BIST port
  assign macro_bist_enable = bist_enable;
  assign macro_bist_men = access & (bus_q.read | bus_q.write);
  assign macro_bist_wen = bus_q.write;
  assign macro_bist_ren = bus_q.read;
  assign macro_bist_address = bus_q.address[ADDR_W-1:0];
  assign macro_bist_data_in = pattern;

  // Carry the expected word alongside the read
  always_ff @(posedge collar_clk) begin
    if (!rst_n) begin
      check_read_q <= 1'b0;
      check_data_q <= 1'b0;
    end else begin
      check_read_q <= access & bus_q.read & bus_q.compare;
      check_data_q <= check_read_q;
    end
  end

  always_ff @(posedge collar_clk) begin
    if (access & bus_q.read) begin
      expect_read_q <= pattern;
    end
    if (check_read_q) begin
      expect_data_q <= expect_read_q;
      capture_q <= macro_data_out;
    end
  end

  // Compare and hold the fail flag
  // The flag has no reset, because the clear of the next run sets it. A core reset clears done, and
  // the TAP shows the fail bits only while done is high, so a reset hides them until that run ends.
  assign observed = capture_q ^ {{(DATA_W-1){1'b0}}, inject_q};

  always_ff @(posedge collar_clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_data_q && observed != expect_data_q) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
