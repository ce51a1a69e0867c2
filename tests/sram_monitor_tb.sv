// SRAM BIST monitor testbench

`timescale 1ns/1ps

module sram_monitor_port #(
  parameter int MACRO = 0,
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic clk,
  input  bit four_state,
  input  bit go,
  output bit ready,
  output bit done
);

  string test = "plain";
  bit stopped = 1'b0;
  int accesses = 0;

  logic A_MEN = 1'b0;
  logic A_BIST_EN = 1'b0;
  logic A_BIST_MEN = 1'b0;
  logic A_BIST_WEN = 1'b0;
  logic A_BIST_REN = 1'b0;
  logic [ADDRESS_WIDTH-1:0] A_BIST_ADDR = '0;
  logic [WIDTH-1:0] A_BIST_DIN = '0;
  logic [WIDTH-1:0] A_BIST_BM = '0;
  wire [WIDTH-1:0] A_DOUT;

  // Place one macro of the given size, its index taken from the plusargs
  generate
    if (MACRO == 0) begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(A_MEN), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR('0), .A_DIN('0), .A_DLY(1'b1),
        .A_DOUT(A_DOUT), .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM));
    end else if (MACRO == 1) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(A_MEN), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR('0), .A_DIN('0), .A_DLY(1'b1),
        .A_DOUT(A_DOUT), .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM));
    end else begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(A_MEN), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR('0), .A_DIN('0), .A_DLY(1'b1),
        .A_DOUT(A_DOUT), .A_BM('1), .A_BIST_CLK(clk), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM));
    end
  endgenerate

  // Tell whether the case changes this macro
  function automatic bit here(input string name, input int macro);
    return test == name && MACRO == macro;
  endfunction

  // Give X under Icarus and random bits under Verilator
  function automatic logic [WIDTH-1:0] noise();
    if (four_state) begin
      return 'x;
    end
    return WIDTH'({$urandom(), $urandom()});
  endfunction

  // Build the solid, column and physical backgrounds bit by bit, independently of the monitor
  function automatic logic [WIDTH-1:0] background_word(input int background, input bit value, input int address);
    logic [WIDTH-1:0] word;
    for (int position = 0; position < WIDTH; position++) begin
      case (background)
        0: word[position] = value;
        1: word[position] = value ^ (address % 2 != position % 2);
        default: word[position] = value ^ (address % 2 != (address / 4) % 2);
      endcase
    end
    return word;
  endfunction

  // Hold the port without an access, with noise on the pins that no access samples
  task automatic idle(input int edges);
    logic [WIDTH-1:0] word;
    repeat (edges) begin
      word = noise();
      A_BIST_MEN = 1'b0;
      A_BIST_WEN = word[0];
      A_BIST_REN = word[1];
      A_BIST_ADDR = ADDRESS_WIDTH'(word >> 2);
      A_BIST_DIN = noise();
      A_BIST_BM = noise();
      @(negedge clk);
    end
  endtask

  // Drive one access, with a few idle edges before some of them
  task automatic access(input int background, input int element, input int address, input bit write,
                        input bit value);
    if (stopped) begin
      return;
    end
    if (accesses % 37 == 11) begin
      idle(1 + accesses % 3);
    end
    A_BIST_MEN = 1'b1;
    A_BIST_WEN = write;
    A_BIST_REN = !write;
    A_BIST_ADDR = ADDRESS_WIDTH'(address);
    A_BIST_DIN = write ? background_word(background, value, address) : noise();
    A_BIST_BM = write ? '1 : noise();

    // Spoil the access for the bad cases
    if (here("bit_flip", 1) && background == 1 && write) begin
      A_BIST_DIN[5] = !A_BIST_DIN[5];
    end
    if (here("read_for_write", 2) && background == 0 && element == 1 && address == 3 && write) begin
      A_BIST_WEN = 1'b0;
      A_BIST_REN = 1'b1;
    end
    if (here("write_through", 1) && background == 1 && element == 2 && address == 7 && write) begin
      A_BIST_REN = 1'b1;
    end
    if (here("mask", 0) && background == 0 && element == 3 && address == 100 && write) begin
      A_BIST_BM[9] = 1'b0;
    end
    if (here("x_address", 2) && background == 1 && element == 3 && address == 200 && !write) begin
      A_BIST_ADDR[3] = 1'bx;
    end
    if (here("x_data", 1) && background == 0 && element == 0 && address == 9) begin
      A_BIST_DIN[WIDTH-8] = 1'bx;
    end
    if (here("physical_bit_flip", 0) && background == 2 && element == 2 && address == 6 && write) begin
      A_BIST_DIN[17] = !A_BIST_DIN[17];
    end
    if (here("physical_mask", 1) && background == 2 && element == 4 && address == 130 && write) begin
      A_BIST_BM[WIDTH-1] = 1'b0;
    end
    if (here("physical_as_column", 1) && background == 2 && write) begin
      A_BIST_DIN = background_word(1, value, address);
    end
    if (here("physical_no_row_term", 2) && background == 2 && write) begin
      A_BIST_DIN = {WIDTH{value ^ (address % 2 == 1)}};
    end
    if (here("x_physical_data", 0) && background == 2 && element == 1 && address == 21 && write) begin
      A_BIST_DIN[0] = 1'bx;
    end
    @(negedge clk);
    accesses++;

    // Stop after this access, as a core reset does
    if (rect_sram_monitor_pkg::early_end_allowed || here("early_end", 0) && accesses == 1000) begin
      stopped = 1'b1;
    end
  endtask

  // Run March C- over one background
  task automatic march(input int background);
    int depth;
    int address;
    bit downward;
    depth = here("short_range", 0) ? 128 : WORDS;
    for (int element = 0; element < 6; element++) begin
      if (here("dropped", 2) && background == 0 && element == 2) begin
        continue;
      end
      if (here("physical_no_m5", 0) && background == 2 && element == 5) begin
        continue;
      end
      downward = (element == 3 || element == 4) && !(here("order", 2) && background == 0 && element == 4)
                 && !(here("physical_order", 1) && background == 2 && element == 3);
      for (int count = 0; count < depth; count++) begin
        address = downward ? depth - 1 - count : count;
        case (element)
          0: access(background, element, address, 1'b1, 1'b0);
          1, 3: begin
            access(background, element, address, 1'b0, 1'b0);
            access(background, element, address, 1'b1, 1'b1);
          end
          2, 4: begin
            access(background, element, address, 1'b0, 1'b1);
            access(background, element, address, 1'b1, 1'b0);
          end
          default: access(background, element, address, 1'b0, 1'b0);
        endcase
      end
    end
  endtask

  // Give one edge an unknown pin inside the window
  task automatic unknown_edge(input bit enable);
    idle(1);
    if (enable) begin
      A_BIST_EN = 1'bx;
    end else begin
      A_BIST_MEN = 1'bx;
    end
    @(negedge clk);
    A_BIST_EN = 1'b1;
  endtask

  // Run one BIST window, idle edges around each change of A_BIST_EN
  task automatic window(input bit busy);
    stopped = 1'b0;
    A_MEN = here("men_before", 1);
    idle(1);
    A_MEN = 1'b0;
    A_BIST_EN = 1'b1;
    if (!busy) begin
      idle(10);
    end else begin
      if (!here("guard_rise", 2)) begin
        idle(1);
      end
      march(0);
      if (here("x_enable", 1) || here("x_men", 0)) begin
        unknown_edge(here("x_enable", 1));
      end
      march(1);
      if (here("column_extra", 0)) begin
        access(1, 5, 0, 1'b0, 1'b0);
      end
      if (!here("two_backgrounds", 2)) begin
        march(2);
      end
      if (here("extra", 2)) begin
        access(2, 5, 0, 1'b0, 1'b0);
      end
      if (!(stopped && rect_sram_monitor_pkg::early_end_allowed) && !here("guard_fall", 1)) begin
        idle(1);
      end
    end
    A_BIST_EN = 1'b0;
    A_MEN = here("men_after", 0);
    idle(1);
    A_MEN = 1'b0;
    if (here("x_enable_idle", 2)) begin
      A_BIST_EN = 1'bx;
      idle(1);
      A_BIST_EN = 1'b0;
    end
    idle(3);
  endtask

  // Open a short window of wrong accesses, which the monitors must not judge
  task automatic unjudged_window();
    A_BIST_EN = 1'b1;
    for (int count = 0; count < 5; count++) begin
      A_BIST_MEN = 1'b1;
      A_BIST_WEN = 1'b1;
      A_BIST_REN = 1'b1;
      A_BIST_ADDR = ADDRESS_WIDTH'(3 * count);
      A_BIST_BM = '0;
      @(negedge clk);
    end
    A_BIST_EN = 1'b0;
    idle(3);
  endtask

  initial begin
    if ($value$plusargs("case=%s", test)) begin
    end
    @(negedge clk);
    idle(2);
    if (test == "unarmed") begin
      unjudged_window();
    end
    ready = 1'b1;
    wait (go);
    @(negedge clk);
    window(!(here("idle_selected", 1) || here("idle_unselected", 0)));
    done = 1'b1;
  end

endmodule

module sram_monitor_tb;

  // Import the settings, which Icarus cannot write through the package prefix
  import rect_sram_monitor_pkg::armed;
  import rect_sram_monitor_pkg::selection_known;
  import rect_sram_monitor_pkg::selected;
  import rect_sram_monitor_pkg::early_end_allowed;

  localparam int MACROS = 3;

  logic clk = 1'b0;
  logic probe;
  bit four_state;
  bit go = 1'b0;
  bit ready [0:MACROS-1];
  bit done [0:MACROS-1];
  string test = "plain";
  string simulation;
  string name [0:MACROS-1] = '{"256x32", "256x48", "512x64"};
  int index [0:MACROS-1];
  int number;
  logic [31:0] selection;
  int expected [0:3];
  int seen [0:3];
  int failures = 0;

  always #5 clk = ~clk;

  sram_monitor_port #(.MACRO(0), .WORDS(256), .WIDTH(32), .ADDRESS_WIDTH(8)) u_256x32 (
    .clk(clk), .four_state(four_state), .go(go), .ready(ready[0]), .done(done[0]));

  sram_monitor_port #(.MACRO(1), .WORDS(256), .WIDTH(48), .ADDRESS_WIDTH(8)) u_256x48 (
    .clk(clk), .four_state(four_state), .go(go), .ready(ready[1]), .done(done[1]));

  sram_monitor_port #(.MACRO(2), .WORDS(512), .WIDTH(64), .ADDRESS_WIDTH(9)) u_512x64 (
    .clk(clk), .four_state(four_state), .go(go), .ready(ready[2]), .done(done[2]));

  initial begin
    // Detect a four-state simulator and read the case
    probe = 1'bx;
    four_state = probe === 1'bx;
    if ($value$plusargs("case=%s", test)) begin
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!$value$plusargs($sformatf("sram_index_%s=%%d", name[macro]), number)) begin
        $fatal(1, "monitor bench: give +sram_index_256x32, +sram_index_256x48 and +sram_index_512x64");
      end
      index[macro] = number;
    end
    simulation = four_state ? "four-state" : "two-state";
    $display("monitor bench: case %s, %s simulation", test, simulation);

    // Choose the selection and the counts that the case must end with
    selection = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      selection[index[macro]] = 1'b1;
    end
    expected = '{3, 0, 0, 0};
    if (test == "idle_unselected" || test == "busy_unselected") begin
      selection[index[0]] = 1'b0;
      expected = '{2, 1, 0, 0};
    end else if (test == "reset_early") begin
      expected = '{0, 0, 3, 0};
    end else if (test == "unarmed") begin
      expected = '{3, 0, 0, 3};
    end

    // Arm the monitors once the unjudged windows are over
    wait (ready[0] && ready[1] && ready[2]);
    @(negedge clk);
    selected = selection;
    selection_known = 1'b1;
    armed = 1'b1;
    go = 1'b1;

    // Declare a core reset part way through the pass
    if (test == "reset_early") begin
      repeat (3000) @(negedge clk);
      $display("monitor bench: core reset declared at %0t", $time);
      early_end_allowed = 1'b1;
    end

    wait (done[0] && done[1] && done[2]);
    repeat (4) @(negedge clk);

    // Check the counts of the monitors
    seen = '{rect_sram_monitor_pkg::passes_complete, rect_sram_monitor_pkg::windows_idle,
             rect_sram_monitor_pkg::passes_ended_early, rect_sram_monitor_pkg::windows_not_judged};
    $display("monitor bench: %0d complete, %0d no access, %0d ended early, %0d not judged, %0d deviations", seen[0],
             seen[1], seen[2], seen[3], rect_sram_monitor_pkg::deviations);
    if (seen[0] != expected[0] || seen[1] != expected[1] || seen[2] != expected[2] || seen[3] != expected[3]) begin
      $display("monitor bench: ERROR counts differ, expected %0d complete, %0d no access, %0d ended early, %0d not judged",
               expected[0], expected[1], expected[2], expected[3]);
      failures++;
    end
    failures += rect_sram_monitor_pkg::deviations;
    if (failures != 0) begin
      $display("MONITOR BENCH FAIL");
      $fatal(1, "monitor bench: %0d failures", failures);
    end
    $display("MONITOR BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("MONITOR BENCH FAIL");
    $fatal(1, "monitor bench: watchdog expired");
  end

endmodule
