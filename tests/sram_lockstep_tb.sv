// SRAM model lockstep testbench

`timescale 1ns/1ps

module sram_lockstep_pair #(
  parameter int MACRO = 0,
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  parameter int ADDRESS_WIDTH = 9,
  parameter NAME = "512x64",
  parameter int START = 1
) (
  input  int segment_cycles,
  input  bit four_state,
  output bit done,
  output longint compared,
  output longint mismatches
);

  localparam int TICKS = 10;
  localparam int PHASES = 5;
  localparam int MODES = 4;
  localparam int MODE_FUNCTIONAL = 0;
  localparam int MODE_BIST = 1;
  localparam int MODE_SWITCHING = 2;
  localparam int MODE_UNKNOWN = 3;
  localparam int REPORTED = 10;

  // Share the inputs between the project's model and the kit's
  logic A_CLK;
  logic A_MEN;
  logic A_WEN;
  logic A_REN;
  logic [ADDRESS_WIDTH-1:0] A_ADDR;
  logic [WIDTH-1:0] A_DIN;
  logic A_DLY;
  logic [WIDTH-1:0] A_BM;
  logic A_BIST_CLK;
  logic A_BIST_EN;
  logic A_BIST_MEN;
  logic A_BIST_WEN;
  logic A_BIST_REN;
  logic [ADDRESS_WIDTH-1:0] A_BIST_ADDR;
  logic [WIDTH-1:0] A_BIST_DIN;
  logic [WIDTH-1:0] A_BIST_BM;

  wire [WIDTH-1:0] model_dout;
  wire [WIDTH-1:0] kit_dout;

  // Instantiate the two models of one macro
  generate
    if (MACRO == 0) begin : g_512x64
      rect_model_512x64 u_model (.*, .A_DOUT(model_dout));
      RM_IHPSG13_1P_512x64_c2_bm_bist u_kit (.*, .A_DOUT(kit_dout));
    end else if (MACRO == 1) begin : g_256x48
      rect_model_256x48 u_model (.*, .A_DOUT(model_dout));
      RM_IHPSG13_1P_256x48_c2_bm_bist u_kit (.*, .A_DOUT(kit_dout));
    end else begin : g_256x32
      rect_model_256x32 u_model (.*, .A_DOUT(model_dout));
      RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (.*, .A_DOUT(kit_dout));
    end
  endgenerate

  // Count the traffic
  longint writes;
  longint reads;
  longint write_throughs;
  longint partial_masks;
  longint switches;
  longint switch_edges;
  longint unknown_cycles;

  logic [31:0] random_state;
  int phase;
  int mode;
  int hot_base;
  int switch_tick;
  logic switched_level;
  bit comparing;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return next_random() % 100 < percent;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    word = '0;
    for (int chunk = 0; chunk < WIDTH; chunk += 32) begin
      word = (word << 32) | WIDTH'(next_random());
    end
    return word;
  endfunction

  // Mix hot addresses into the traffic, so that reads often follow writes to the same word
  function automatic logic [ADDRESS_WIDTH-1:0] random_address();
    if (chance(60)) begin
      return ADDRESS_WIDTH'(hot_base + next_random() % 8);
    end
    return ADDRESS_WIDTH'(next_random());
  endfunction

  function automatic logic [WIDTH-1:0] random_mask();
    int choice;
    choice = next_random() % 10;
    case (choice)
      0, 1, 2: return '1;
      3: return '0;
      4: return {WIDTH{1'b1}} << (next_random() % WIDTH);
      5: return WIDTH'(1) << (next_random() % WIDTH);
      6: return {(WIDTH/8){8'hff & 8'(next_random())}};
      default: return random_word();
    endcase
  endfunction

  // Turn some bits of a value to X
  function automatic logic [WIDTH-1:0] blur(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] unknown;
    if (!four_state || mode != MODE_UNKNOWN || !chance(15)) begin
      return value;
    end
    unknown = chance(50) ? '1 : random_word() & random_word();
    return (value & ~unknown) | ({WIDTH{1'bx}} & unknown);
  endfunction

  function automatic logic blur_bit(input logic value);
    if (!four_state || mode != MODE_UNKNOWN || !chance(8)) begin
      return value;
    end
    return 1'bx;
  endfunction

  function automatic string mode_name();
    case (mode)
      MODE_FUNCTIONAL: return "functional";
      MODE_BIST: return "BIST";
      MODE_SWITCHING: return "switching";
      default: return "unknown-input";
    endcase
  endfunction

  function automatic logic clock_level(input int tick, input int offset);
    return (tick - offset + TICKS) % TICKS < TICKS / 2;
  endfunction

  function automatic logic selected_clock();
    return A_BIST_EN == 1'b1 ? A_BIST_CLK : A_CLK;
  endfunction

  task automatic count_access(input logic enable, input logic write, input logic read, input logic [WIDTH-1:0] mask);
    if (enable === 1'b1 && write === 1'b1) begin
      writes++;
      if (read === 1'b1) begin
        write_throughs++;
      end
      if (mask !== '1 && mask !== '0) begin
        partial_masks++;
      end
    end else if (enable === 1'b1 && read === 1'b1) begin
      reads++;
    end
  endtask

  task automatic drive_ports();
    if (chance(3)) begin
      hot_base = next_random() % WORDS;
    end
    A_MEN = blur_bit(chance(80));
    A_WEN = blur_bit(chance(50));
    A_REN = blur_bit(chance(60));
    A_ADDR = ADDRESS_WIDTH'(blur(WIDTH'(random_address())));
    A_DIN = blur(random_word());
    A_BM = blur(random_mask());
    A_BIST_MEN = blur_bit(chance(80));
    A_BIST_WEN = blur_bit(chance(50));
    A_BIST_REN = blur_bit(chance(60));
    A_BIST_ADDR = ADDRESS_WIDTH'(blur(WIDTH'(random_address())));
    A_BIST_DIN = blur(random_word());
    A_BIST_BM = blur(random_mask());
    if (A_BIST_EN === 1'b1) begin
      count_access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_BM);
    end else if (A_BIST_EN === 1'b0) begin
      count_access(A_MEN, A_WEN, A_REN, A_BM);
    end
  endtask

  // Pick a tick for a port switch that has no clock edge and no input change
  // Tick 9 is free at every phase, so the fixed modes take their level there.
  task automatic plan_switch();
    int tick;
    switch_tick = -1;
    if (mode == MODE_FUNCTIONAL || mode == MODE_BIST) begin
      switch_tick = 9;
      switched_level = mode == MODE_BIST;
    end else if (mode == MODE_SWITCHING && chance(30) || mode == MODE_UNKNOWN && chance(20)) begin
      tick = 1 + next_random() % (TICKS - 1);
      if (tick != 8 && tick != TICKS / 2 && tick != phase && tick != (phase + TICKS / 2) % TICKS) begin
        switch_tick = tick;
        switched_level = chance(50);
        if (mode == MODE_UNKNOWN && four_state && chance(40)) begin
          switched_level = 1'bx;
        end
      end
    end
  endtask

  task automatic compare(input int tick);
    if (!comparing) begin
      return;
    end
    if (model_dout !== kit_dout) begin
      mismatches++;
      if (mismatches <= REPORTED) begin
        $display("lockstep %s: MISMATCH at %0.1f ns (tick %0d, clock phase %0d, %s traffic): model %h kit %h", NAME,
                 $realtime, tick, phase, mode_name(), model_dout, kit_dout);
      end
    end
  endtask

  // Run one cycle of ten 1 ns ticks
  task automatic run_cycle();
    logic clock_before;
    plan_switch();
    for (int tick = 0; tick < TICKS; tick++) begin
      A_CLK = clock_level(tick, 0);
      A_BIST_CLK = clock_level(tick, phase);
      if (tick == 8) begin
        drive_ports();
      end
      if (tick == switch_tick && A_BIST_EN !== switched_level) begin
        clock_before = selected_clock();
        A_BIST_EN = switched_level;
        switches++;
        if (clock_before === 1'b0 && selected_clock() !== 1'b0) begin
          switch_edges++;
        end
      end
      #0.5;
      compare(tick);
      #0.5;
    end
    if (comparing) begin
      compared++;
    end
    if (mode == MODE_UNKNOWN) begin
      unknown_cycles++;
    end
  endtask

  // Write every word once, half through each port
  task automatic fill();
    phase = 0;
    mode = MODE_FUNCTIONAL;
    for (int row = 0; row < WORDS; row++) begin
      for (int tick = 0; tick < TICKS; tick++) begin
        A_CLK = clock_level(tick, 0);
        A_BIST_CLK = clock_level(tick, 0);
        if (tick == 8) begin
          A_BIST_EN = row >= WORDS / 2;
          A_MEN = 1'b1;
          A_WEN = 1'b1;
          A_REN = 1'b1;
          A_ADDR = ADDRESS_WIDTH'(row);
          A_DIN = random_word();
          A_BM = '1;
          A_BIST_MEN = 1'b1;
          A_BIST_WEN = 1'b1;
          A_BIST_REN = 1'b1;
          A_BIST_ADDR = ADDRESS_WIDTH'(row);
          A_BIST_DIN = random_word();
          A_BIST_BM = '1;
        end
        #0.5;
        compare(tick);
        #0.5;
      end
    end
  endtask

  initial begin
    int phases [0:PHASES-1];
    phases = '{0, 2, 3, 5, 6};

    // Start from quiet ports
    done = 1'b0;
    compared = 0;
    mismatches = 0;
    writes = 0;
    reads = 0;
    write_throughs = 0;
    partial_masks = 0;
    switches = 0;
    switch_edges = 0;
    unknown_cycles = 0;
    random_state = 32'h9e3779b9 ^ START;
    hot_base = 0;
    A_DLY = 1'b1;
    A_CLK = 1'b0;
    A_BIST_CLK = 1'b0;
    A_BIST_EN = 1'b0;
    A_MEN = 1'b0;
    A_WEN = 1'b0;
    A_REN = 1'b0;
    A_BIST_MEN = 1'b0;
    A_BIST_WEN = 1'b0;
    A_BIST_REN = 1'b0;
    A_ADDR = '0;
    A_BIST_ADDR = '0;
    A_DIN = '0;
    A_BIST_DIN = '0;
    A_BM = '0;
    A_BIST_BM = '0;

    // Compare from the start only where both arrays start unknown
    #1;
    comparing = four_state;
    fill();
    comparing = 1'b1;
    $display("lockstep %s: filled %0d words, %0d mismatches", NAME, WORDS, mismatches);

    // Cover every clock phase in every traffic mode
    for (int segment = 0; segment < PHASES * MODES; segment++) begin
      phase = phases[segment % PHASES];
      mode = segment / PHASES;
      for (int cycle = 0; cycle < segment_cycles; cycle++) begin
        run_cycle();
      end
      if (segment % PHASES == PHASES - 1) begin
        $display("lockstep %s: %s traffic done, %0d cycles compared, %0d mismatches", NAME, mode_name(), compared,
                 mismatches);
      end
    end

    $display("lockstep %s: %0d writes (%0d write-through, %0d partly masked), %0d reads, %0d port switches (%0d clock edges at a switch), %0d cycles with X",
             NAME, writes, write_throughs, partial_masks, reads, switches, switch_edges, four_state ? unknown_cycles : 0);
    done = 1'b1;
  end

endmodule

module sram_lockstep_tb;

  int segment_cycles;
  bit four_state;
  logic probe;
  bit done [0:2];
  longint compared [0:2];
  longint mismatches [0:2];
  longint total;

  // Detect a four-state simulator
  initial begin
    probe = 1'bx;
    four_state = probe === 1'bx;
    segment_cycles = 400;
    if ($value$plusargs("cycles=%d", segment_cycles)) begin
    end
  end

  sram_lockstep_pair #(.MACRO(0), .WORDS(512), .WIDTH(64), .ADDRESS_WIDTH(9), .NAME("512x64"), .START(11)) u_512x64 (
    .segment_cycles(segment_cycles), .four_state(four_state), .done(done[0]), .compared(compared[0]),
    .mismatches(mismatches[0]));

  sram_lockstep_pair #(.MACRO(1), .WORDS(256), .WIDTH(48), .ADDRESS_WIDTH(8), .NAME("256x48"), .START(22)) u_256x48 (
    .segment_cycles(segment_cycles), .four_state(four_state), .done(done[1]), .compared(compared[1]),
    .mismatches(mismatches[1]));

  sram_lockstep_pair #(.MACRO(2), .WORDS(256), .WIDTH(32), .ADDRESS_WIDTH(8), .NAME("256x32"), .START(33)) u_256x32 (
    .segment_cycles(segment_cycles), .four_state(four_state), .done(done[2]), .compared(compared[2]),
    .mismatches(mismatches[2]));

  // Wait for the three pairs and give the verdict
  initial begin
    #0.1;
    if (four_state) begin
      $display("lockstep: four-state simulation, %0d cycles per segment, 20 segments per macro", segment_cycles);
    end else begin
      $display("lockstep: two-state simulation, %0d cycles per segment, 20 segments per macro", segment_cycles);
    end
    wait (done[0] && done[1] && done[2]);
    total = mismatches[0] + mismatches[1] + mismatches[2];
    $display("lockstep: 512x64 %0d cycles, 256x48 %0d cycles, 256x32 %0d cycles compared, %0d mismatches", compared[0],
             compared[1], compared[2], total);
    if (total != 0) begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "lockstep: %0d mismatches", total);
    end
    $display("LOCKSTEP PASS");
    $finish;
  end

  initial begin
    #50ms;
    $display("LOCKSTEP FAIL");
    $fatal(1, "lockstep: watchdog expired");
  end

endmodule
