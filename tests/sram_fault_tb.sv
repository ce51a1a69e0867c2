// SRAM fault injection testbench

`timescale 1ns/1ps

module sram_fault_tb;

  localparam int MACROS = 3;
  localparam int DEPTH = 512;
  localparam int CLASSES = 6;
  localparam int RESISTIVE_CLASS = 5;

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
  int backgrounds;
  bit escapes;
  string hold_request;
  string hold_field;
  int hold_cycles;
  int hold_words [0:1];
  int field;
  int start;
  int edges = 0;
  int failures;
  longint mismatches [0:MACROS-1];
  longint reads;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edges++;
  end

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

  // Build the solid, column and physical backgrounds as the MBIST collar does
  function automatic logic [63:0] pattern(input int row, input bit inverted, input int background);
    logic [63:0] word;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      case (background)
        0: word[bit_index] = inverted;
        1: word[bit_index] = inverted ^ row[0] ^ bit_index[0];
        default: word[bit_index] = inverted ^ row[0] ^ row[2];
      endcase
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
  task automatic march(input int background);
    for (int row = 0; row < DEPTH; row++) begin
      write_word(row, pattern(row, 1'b0, background));
    end
    for (int row = 0; row < DEPTH; row++) begin
      read_word(row, pattern(row, 1'b0, background));
      write_word(row, pattern(row, 1'b1, background));
    end
    for (int row = 0; row < DEPTH; row++) begin
      read_word(row, pattern(row, 1'b1, background));
      write_word(row, pattern(row, 1'b0, background));
    end
    for (int row = DEPTH - 1; row >= 0; row--) begin
      read_word(row, pattern(row, 1'b0, background));
      write_word(row, pattern(row, 1'b1, background));
    end
    for (int row = DEPTH - 1; row >= 0; row--) begin
      read_word(row, pattern(row, 1'b1, background));
      write_word(row, pattern(row, 1'b0, background));
    end
    for (int row = 0; row < DEPTH; row++) begin
      read_word(row, pattern(row, 1'b0, background));
    end
  endtask

  // Set two words apart and read one of them a given number of edges later, once with each value
  // The words are first written equal, so that the cells are apart only from the second write of the other word.
  task automatic hold_apart(input int cycles, input int read_row, input int other_row);
    int written;
    for (int value = 0; value < 2; value++) begin
      write_word(read_row, {64{value[0]}});
      write_word(other_row, {64{value[0]}});
      @(negedge clk);
      men = 1'b1;
      wen = 1'b1;
      address = 9'(other_row);
      data = {64{!value[0]}};
      @(negedge clk);
      written = edges;
      men = 1'b0;
      wen = 1'b0;
      repeat (cycles - 2) @(negedge clk);
      read_word(read_row, {64{value[0]}});
      if (edges - written != cycles) begin
        $fatal(1, "fault bench: read %0d edges after the write, not %0d", edges - written, cycles);
      end
    end
  endtask

  // Tell whether the fault of a macro must escape the pass
  // The resistive bridges escape when the physical background is left out.
  function automatic bit escaping(input int macro, input int pass);
    if (hold_cycles > 0) begin
      return hold_cycles < 16;
    end
    if (rotation) begin
      return backgrounds < 3 && (pass + macro) % CLASSES == RESISTIVE_CLASS;
    end
    return escapes;
  endfunction

  // Judge one pass against the faults that should be present
  task automatic judge(input int pass);
    bit expected;
    string note;
    for (int macro = 0; macro < MACROS; macro++) begin
      expected = (rotation || macro == faulty) && !escaping(macro, pass);
      note = "";
      if (expected) begin
        note = " (fault expected)";
      end else if (rotation || macro == faulty) begin
        note = " (fault held, escape expected)";
      end
      $display("fault bench: pass %0d %s %0d of %0d reads differ%s", pass, macro_name(macro), mismatches[macro], reads,
               note);
      if (expected && mismatches[macro] == 0) begin
        $display("fault bench: ERROR pass %0d %s reads back unchanged with a fault injected", pass, macro_name(macro));
        failures++;
      end
      if (!expected && mismatches[macro] != 0) begin
        if (rotation || macro == faulty) begin
          $display("fault bench: ERROR pass %0d %s reads back changed with a fault that must escape", pass,
                   macro_name(macro));
        end else begin
          $display("fault bench: ERROR pass %0d %s reads back changed with no fault injected", pass, macro_name(macro));
        end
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
    backgrounds = 3;
    if ($value$plusargs("backgrounds=%d", backgrounds)) begin
    end
    escapes = $test$plusargs("escapes");
    failures = 0;

    // Read the hold case, +hold=CYCLES,READ_WORD,OTHER_WORD
    hold_cycles = 0;
    if ($value$plusargs("hold=%s", hold_request)) begin
      field = 0;
      start = 0;
      for (int position = 0; position <= hold_request.len(); position++) begin
        if (position == hold_request.len() || hold_request.substr(position, position) == ",") begin
          hold_field = hold_request.substr(start, position - 1);
          if (field == 0) begin
            hold_cycles = hold_field.atoi();
          end else if (field < 3) begin
            hold_words[field-1] = hold_field.atoi();
          end
          field++;
          start = position + 1;
        end
      end
      if (hold_cycles < 2) begin
        $fatal(1, "fault bench: cannot read +hold=%s", hold_request);
      end
      $display("fault bench: words %0d and %0d apart, word %0d read %0d edges after the write that set them apart",
               hold_words[0], hold_words[1], hold_words[0], hold_cycles);
    end

    // Start each pass with a rising BIST enable
    for (int pass = 0; pass < passes; pass++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        mismatches[macro] = 0;
      end
      reads = 0;
      @(negedge clk);
      bist_enable = 1'b1;
      if (hold_cycles > 0) begin
        hold_apart(hold_cycles, hold_words[0], hold_words[1]);
      end else begin
        for (int background = 0; background < backgrounds; background++) begin
          march(background);
        end
      end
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
