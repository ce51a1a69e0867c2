// SRAM BIST port monitor

module rect_sram_bist_monitor #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 8
) (
  input wire A_BIST_CLK,
  input wire A_BIST_EN,
  input wire A_BIST_MEN,
  input wire A_BIST_WEN,
  input wire A_BIST_REN,
  input wire [ADDRESS_WIDTH-1:0] A_BIST_ADDR,
  input wire [WIDTH-1:0] A_BIST_DIN,
  input wire [WIDTH-1:0] A_BIST_BM,
  input wire A_MEN
);

  // Import the counts, which Icarus cannot write through the package prefix
  import rect_sram_monitor_pkg::passes_complete;
  import rect_sram_monitor_pkg::windows_idle;
  import rect_sram_monitor_pkg::passes_ended_early;
  import rect_sram_monitor_pkg::windows_not_judged;
  import rect_sram_monitor_pkg::deviations;
  import rect_sram_monitor_pkg::macro_deviations;
  import rect_sram_monitor_pkg::first_deviation;

  localparam int ELEMENTS = 6;
  localparam int SOLID = 0;
  localparam int COLUMN = 1;
  localparam int PHYSICAL = 2;
  localparam logic [WIDTH-1:0] ODD_BITS = {(WIDTH / 2){2'b10}};

  // Name the macro, as the model gives it
  string path = "";
  int index = -1;

  // Keep the previous edge
  logic enable_before = 1'b1;
  logic functional_before = 1'b0;
  logic bist_before = 1'b0;
  bit enable_unknown = 1'b0;

  // Track the window
  int windows = 0;
  int window = 0;
  bit in_window = 1'b0;
  bit judged = 1'b0;
  bit judging = 1'b0;
  bit deviated = 1'b0;
  int accesses = 0;

  // Hold the next expected access
  bit finished = 1'b0;
  int background = SOLID;
  int element = 0;
  int step = 0;
  int address = 0;
  bit expect_write = 1'b1;
  logic [ADDRESS_WIDTH-1:0] expected_address = '0;
  logic [WIDTH-1:0] expected_word = '0;

  task automatic identify(input string name, input int number);
    path = name;
    index = number;
    if (index >= 0 && index < 32) begin
      macro_deviations[index] = 0;
      first_deviation[index] = "";
    end
  endtask

  function automatic bit downward(input int number);
    return number == 3 || number == 4;
  endfunction

  function automatic int steps(input int number);
    return number == 0 || number == 5 ? 1 : 2;
  endfunction

  function automatic bit selected_here();
    return rect_sram_monitor_pkg::selection_known && index >= 0 && index < 32
           && rect_sram_monitor_pkg::selected[index] === 1'b1;
  endfunction

  function automatic bit unselected_here();
    return rect_sram_monitor_pkg::selection_known && index >= 0 && index < 32
           && rect_sram_monitor_pkg::selected[index] !== 1'b1;
  endfunction

  // Derive the operation and word of the current step
  task automatic expect_step();
    logic value;
    expect_write = element == 0 || step == 1;
    value = element == 1 || element == 3 ? step[0] : element == 2 || element == 4 ? !step[0] : 1'b0;
    expected_address = ADDRESS_WIDTH'(address);
    case (background)
      SOLID: expected_word = {WIDTH{value}};
      COLUMN: expected_word = {WIDTH{value ^ expected_address[0]}} ^ ODD_BITS;
      default: expected_word = {WIDTH{value ^ expected_address[0] ^ expected_address[2]}};
    endcase
  endtask

  // Move to the next step, address, element and background
  task automatic advance();
    step++;
    if (step < steps(element)) begin
      expect_step();
      return;
    end
    step = 0;
    address += downward(element) ? -1 : 1;
    if (address >= 0 && address < WORDS) begin
      expect_step();
      return;
    end
    if (element == ELEMENTS - 1) begin
      if (background == PHYSICAL) begin
        finished = 1'b1;
        return;
      end
      background++;
      element = 0;
    end else begin
      element++;
    end
    address = downward(element) ? WORDS - 1 : 0;
    expect_step();
  endtask

  function automatic string background_name();
    case (background)
      SOLID: return "solid";
      COLUMN: return "column checkerboard";
      default: return "physical checkerboard";
    endcase
  endfunction

  function automatic string operation(input logic write, input logic read);
    if (write === 1'b1 && read === 1'b1) begin
      return "write-through";
    end
    if (write === 1'b1 && read === 1'b0) begin
      return "write";
    end
    if (write === 1'b0 && read === 1'b1) begin
      return "read";
    end
    if (write === 1'b0 && read === 1'b0) begin
      return "no operation";
    end
    return $sformatf("unknown operation (A_BIST_WEN %b, A_BIST_REN %b)", write, read);
  endfunction

  function automatic string expected_access();
    if (finished) begin
      return "after physical checkerboard M5";
    end
    if (expect_write) begin
      return $sformatf("%s M%0d expected write at address %0d", background_name(), element, address);
    end
    return $sformatf("%s M%0d expected read at address %0d", background_name(), element, address);
  endfunction

  function automatic string seen_access();
    return $sformatf("seen %s at address %0d", operation(A_BIST_WEN, A_BIST_REN), A_BIST_ADDR);
  endfunction

  function automatic string guard(input logic functional, input logic bist, input string where);
    string pins;
    if (functional !== 1'b0 && bist !== 1'b0) begin
      pins = $sformatf("A_MEN at %b and A_BIST_MEN at %b", functional, bist);
    end else if (functional !== 1'b0) begin
      pins = $sformatf("A_MEN at %b", functional);
    end else begin
      pins = $sformatf("A_BIST_MEN at %b", bist);
    end
    return $sformatf("%s at the edge %s of A_BIST_EN, %s", pins, where, expected_access());
  endfunction

  // Count a deviation by macro, and keep the first one for the testbench
  task automatic count_deviation(input string text);
    deviations++;
    if (index >= 0 && index < 32) begin
      macro_deviations[index]++;
      if (first_deviation[index] == "") begin
        first_deviation[index] = text;
      end
    end
  endtask

  // Report the first deviation of a window and stop judging it
  task automatic deviate(input string reason);
    string text;
    deviated = 1'b1;
    judging = 1'b0;
    text = $sformatf("window %0d: %s", window, reason);
    count_deviation(text);
    if (rect_sram_monitor_pkg::deviations_stop) begin
      $error("sram monitor: %s %s", path, text);
    end else begin
      $display("ERROR: sram monitor: %s %s", path, text);
    end
  endtask

  // Compare an access with the next expected one
  task automatic judge_access();
    logic [WIDTH-1:0] differing;
    if (unselected_here()) begin
      deviate($sformatf("access in a macro that the run did not select, %s", seen_access()));
    end else if (finished) begin
      deviate($sformatf("access after physical checkerboard M5, %s", seen_access()));
    end else if (A_BIST_ADDR !== expected_address
                 || (expect_write ? A_BIST_WEN !== 1'b1 || A_BIST_REN !== 1'b0
                                  : A_BIST_REN !== 1'b1 || A_BIST_WEN !== 1'b0)) begin
      deviate($sformatf("%s, %s", expected_access(), seen_access()));
    end else if (expect_write && A_BIST_BM !== '1) begin
      for (int position = 0; position < WIDTH; position++) begin
        differing[position] = A_BIST_BM[position] !== 1'b1;
      end
      deviate($sformatf("%s M%0d write at address %0d, mask bits 0x%h not at 1 (seen mask 0x%h)",
                        background_name(), element, address, differing, A_BIST_BM));
    end else if (expect_write && A_BIST_DIN !== expected_word) begin
      for (int position = 0; position < WIDTH; position++) begin
        differing[position] = A_BIST_DIN[position] !== expected_word[position];
      end
      deviate($sformatf("%s M%0d write at address %0d, written word differs in bits 0x%h (expected 0x%h, seen 0x%h)",
                        background_name(), element, address, differing, expected_word, A_BIST_DIN));
    end else begin
      advance();
    end
  endtask

  task automatic judge_edge(input bit first);
    if (A_BIST_EN !== 1'b1) begin
      deviate($sformatf("A_BIST_EN at %b, %s", A_BIST_EN, expected_access()));
    end else if (first && A_BIST_MEN === 1'b1) begin
      deviate($sformatf("%s, %s", guard(A_MEN, A_BIST_MEN, "after the rise"), seen_access()));
    end else if (first && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0)) begin
      deviate(guard(A_MEN, A_BIST_MEN, "after the rise"));
    end else if (A_BIST_MEN === 1'b1) begin
      accesses++;
      judge_access();
    end else if (A_BIST_MEN !== 1'b0) begin
      deviate($sformatf("A_BIST_MEN at %b, %s", A_BIST_MEN, expected_access()));
    end
  endtask

  task automatic begin_window();
    window = windows;
    windows++;
    in_window = 1'b1;
    judged = rect_sram_monitor_pkg::armed;
    judging = judged;
    deviated = 1'b0;
    accesses = 0;
    finished = 1'b0;
    background = SOLID;
    element = 0;
    step = 0;
    address = 0;
    expect_step();
    if (!judging) begin
      return;
    end
    if (functional_before !== 1'b0 || bist_before !== 1'b0) begin
      deviate(guard(functional_before, bist_before, "before the rise"));
    end else begin
      judge_edge(1'b1);
    end
  endtask

  task automatic end_window();
    in_window = 1'b0;
    if (!judged) begin
      windows_not_judged++;
      $display("sram monitor: %s window %0d: began before the monitors were armed, not judged", path, window);
      return;
    end

    // Judge the fall and the sequence as a whole
    // A declared core reset drops A_BIST_EN at the next edge, possibly right after an access.
    if (judging) begin
      if (!rect_sram_monitor_pkg::early_end_allowed && (functional_before !== 1'b0 || bist_before !== 1'b0)) begin
        deviate(guard(functional_before, bist_before, "before the fall"));
      end else if (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) begin
        deviate(guard(A_MEN, A_BIST_MEN, "after the fall"));
      end else if (accesses == 0 && selected_here() && !rect_sram_monitor_pkg::early_end_allowed) begin
        deviate("no access in a macro that the run selected");
      end else if (accesses != 0 && !finished && !rect_sram_monitor_pkg::early_end_allowed) begin
        deviate($sformatf("window ended with no core reset declared, %s, %0d accesses", expected_access(),
                          accesses));
      end
    end

    // Give the one line of the window
    if (deviated) begin
      $display("sram monitor: %s window %0d: deviation found, not judged further", path, window);
    end else if (finished) begin
      passes_complete++;
      $display("sram monitor: %s window %0d: complete, M0 to M5 over the three backgrounds, %0d accesses", path,
               window, accesses);
    end else if (accesses == 0 && !selected_here()) begin
      windows_idle++;
      $display("sram monitor: %s window %0d: no access", path, window);
    end else begin
      passes_ended_early++;
      $display("sram monitor: %s window %0d: ended early under a declared core reset in %s M%0d at address %0d, %0d accesses",
               path, window, background_name(), element, address, accesses);
    end
  endtask

  // Sample the port at each BIST clock edge
  // Outside a window only the start and an unknown enable are looked for, to keep long benches fast.
  always @(posedge A_BIST_CLK) begin
    if (in_window) begin
      if (A_BIST_EN === 1'b0) begin
        end_window();
      end else if (judging) begin
        judge_edge(1'b0);
      end
    end else if (A_BIST_EN === 1'b1 && enable_before !== 1'b1) begin
      begin_window();
    end else if (A_BIST_EN !== 1'b0 && A_BIST_EN !== 1'b1) begin
      if (rect_sram_monitor_pkg::armed && !enable_unknown) begin
        count_deviation($sformatf("A_BIST_EN at %b outside a window", A_BIST_EN));
        if (rect_sram_monitor_pkg::deviations_stop) begin
          $error("sram monitor: %s: A_BIST_EN at %b outside a window", path, A_BIST_EN);
        end else begin
          $display("ERROR: sram monitor: %s: A_BIST_EN at %b outside a window", path, A_BIST_EN);
        end
      end
      enable_unknown = 1'b1;
    end else begin
      enable_unknown = 1'b0;
    end
    enable_before = A_BIST_EN;
    functional_before = A_MEN;
    bist_before = A_BIST_MEN;
  end

endmodule
