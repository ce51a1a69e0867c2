// SRAM fault injection testbench

`timescale 1ns/1ps

module sram_fault_tb;

  localparam int MACROS = 3;
  localparam int DEPTH = 512;

  logic clk = 1'b0;
  logic bist_enable = 1'b0;
  logic men = 1'b0;
  logic wen = 1'b0;
  logic ren = 1'b0;
  logic [8:0] address = '0;
  logic [63:0] data = '0;

  wire [31:0] dout_256x32;
  wire [47:0] dout_256x48;
  wire [63:0] dout_512x64;

  int passes;
  int faulty;
  bit rotation;
  int failures;
  longint mismatches [0:MACROS-1];
  longint reads;

  always #5 clk = ~clk;

  // Drive every macro through its BIST port, the shallow ones only below their depth
  RM_IHPSG13_1P_256x32_c2_bm_bist u_256x32 (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'h00), .A_DIN(32'h0), .A_DLY(1'b1),
    .A_DOUT(dout_256x32), .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(men & ~address[8]),
    .A_BIST_WEN(wen), .A_BIST_REN(ren), .A_BIST_ADDR(address[7:0]), .A_BIST_DIN(data[31:0]), .A_BIST_BM('1));

  RM_IHPSG13_1P_256x48_c2_bm_bist u_256x48 (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'h00), .A_DIN(48'h0), .A_DLY(1'b1),
    .A_DOUT(dout_256x48), .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(men & ~address[8]),
    .A_BIST_WEN(wen), .A_BIST_REN(ren), .A_BIST_ADDR(address[7:0]), .A_BIST_DIN(data[47:0]), .A_BIST_BM('1));

  RM_IHPSG13_1P_512x64_c2_bm_bist u_512x64 (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(9'h000), .A_DIN(64'h0), .A_DLY(1'b1),
    .A_DOUT(dout_512x64), .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(men),
    .A_BIST_WEN(wen), .A_BIST_REN(ren), .A_BIST_ADDR(address), .A_BIST_DIN(data), .A_BIST_BM('1));

  function automatic string macro_name(input int macro);
    case (macro)
      0: return "256x32";
      1: return "256x48";
      default: return "512x64";
    endcase
  endfunction

  // Build the background word as the MBIST collar does
  function automatic logic [63:0] pattern(input int row, input bit inverted, input bit checkerboard);
    logic [63:0] word;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      word[bit_index] = inverted ^ (checkerboard & (row[0] ^ bit_index[0]));
    end
    return word;
  endfunction

  task automatic write_word(input int row, input logic [63:0] value);
    @(negedge clk);
    men = 1'b1;
    wen = 1'b1;
    ren = 1'b0;
    address = 9'(row);
    data = value;
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
  endtask

  // Read one word and compare it in every macro that holds the row
  task automatic read_word(input int row, input logic [63:0] expected);
    @(negedge clk);
    men = 1'b1;
    wen = 1'b0;
    ren = 1'b1;
    address = 9'(row);
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    reads++;
    if (row < 256 && dout_256x32 !== expected[31:0]) begin
      mismatches[0]++;
    end
    if (row < 256 && dout_256x48 !== expected[47:0]) begin
      mismatches[1]++;
    end
    if (dout_512x64 !== expected) begin
      mismatches[2]++;
    end
  endtask

  // Run March C- on one background
  task automatic march(input bit checkerboard);
    for (int row = 0; row < DEPTH; row++) begin
      write_word(row, pattern(row, 1'b0, checkerboard));
    end
    for (int row = 0; row < DEPTH; row++) begin
      read_word(row, pattern(row, 1'b0, checkerboard));
      write_word(row, pattern(row, 1'b1, checkerboard));
    end
    for (int row = 0; row < DEPTH; row++) begin
      read_word(row, pattern(row, 1'b1, checkerboard));
      write_word(row, pattern(row, 1'b0, checkerboard));
    end
    for (int row = DEPTH - 1; row >= 0; row--) begin
      read_word(row, pattern(row, 1'b0, checkerboard));
      write_word(row, pattern(row, 1'b1, checkerboard));
    end
    for (int row = DEPTH - 1; row >= 0; row--) begin
      read_word(row, pattern(row, 1'b1, checkerboard));
      write_word(row, pattern(row, 1'b0, checkerboard));
    end
    for (int row = 0; row < DEPTH; row++) begin
      read_word(row, pattern(row, 1'b0, checkerboard));
    end
  endtask

  // Judge one pass against the faults that should be present
  task automatic judge(input int pass);
    bit expected;
    string note;
    for (int macro = 0; macro < MACROS; macro++) begin
      expected = rotation || macro == faulty;
      note = "";
      if (expected) begin
        note = " (fault expected)";
      end
      $display("fault bench: pass %0d %s %0d of %0d reads differ%s", pass, macro_name(macro), mismatches[macro], reads,
               note);
      if (expected && mismatches[macro] == 0) begin
        $display("fault bench: ERROR pass %0d %s reads back unchanged with a fault injected", pass, macro_name(macro));
        failures++;
      end
      if (!expected && mismatches[macro] != 0) begin
        $display("fault bench: ERROR pass %0d %s reads back changed with no fault injected", pass, macro_name(macro));
        failures++;
      end
    end
  endtask

  initial begin
    passes = 1;
    if ($value$plusargs("passes=%d", passes)) begin
    end
    faulty = -1;
    if ($value$plusargs("faulty=%d", faulty)) begin
    end
    rotation = $test$plusargs("sram_fault_passes");
    failures = 0;

    // Start each pass with a rising BIST enable
    for (int pass = 0; pass < passes; pass++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        mismatches[macro] = 0;
      end
      reads = 0;
      @(negedge clk);
      bist_enable = 1'b1;
      march(1'b0);
      march(1'b1);
      judge(pass);
      @(negedge clk);
      bist_enable = 1'b0;
    end

    if (failures != 0) begin
      $display("FAULT BENCH FAIL");
      $fatal(1, "fault bench: %0d errors", failures);
    end
    $display("FAULT BENCH PASS");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAULT BENCH FAIL");
    $fatal(1, "fault bench: watchdog expired");
  end

endmodule
