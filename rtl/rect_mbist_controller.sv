// Memory BIST controller

module rect_mbist_controller #(
  parameter int MACROS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request,
  input  logic [MACROS-1:0] request_select,
  input  logic request_inject,
  output logic acknowledge,
  output logic done,
  output logic [MACROS-1:0] fail,

  output logic arbiter_request,
  input  logic arbiter_grant,
  output logic running,
  output logic busy,

  output logic bist_enable,
  output rect_pkg::bist_bus_t bist_bus,
  output logic [MACROS-1:0] bist_select,
  output logic bist_inject,
  output logic bist_clear,
  input  logic [MACROS-1:0] bist_fail
);

  // Cycles from the grant to the fail clear, so that the fail flags stay
  // unchanged for at least 32 cycles after done falls
  localparam int HOLD_CYCLES = 40;
  // Idle cycles around each change of the enable and after the last access
  localparam int GUARD_CYCLES = 4;
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_GRANT,
    HOLD,
    ENABLE_ON,
    MARCH,
    DRAIN,
    ENABLE_OFF
  } phase_t;

  phase_t phase_q;
  logic [5:0] count_q;
  logic request_sync;
  logic seen_low_q;
  logic acknowledge_q;
  logic done_q;
  logic [MACROS-1:0] select_q;
  logic inject_q;
  logic [MACROS-1:0] fail_q;
  logic clear_q;
  logic bist_enable_reg;
  logic run_end;
  logic take;

  logic sequence_clk;
  logic gated_sequence_clk;

  logic [1:0] background_q;
  logic [2:0] element_q;
  logic second_q;
  logic [8:0] step_q;
  logic last_operation;
  logic operation_write;
  logic operation_polarity;
  logic [8:0] operation_address;
  rect_pkg::bist_bus_t bus_q;

  // Synchronize the request from the TAP
  // The synchronizer is not reset, because the request must be seen low after a core reset anyway.
  rect_synchronizer #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_sync)
  );

  // Take a rising request and capture its select and inject
  // A request is taken when the controller is idle, or at the end of a run when it rose
  // during that run, so that its own run follows at once and that run's done never rises.
  // The TAP changes select and inject only together with a rising request, and a fall and
  // a new rise are at least four tck cycles apart, so they have been stable for two or more
  // clk edges whenever the synchronized request is high.
  // The acknowledge says that the request taken last is still raised: it rises when a request
  // is taken and falls when the request falls, also while its run goes on.
  assign run_end = phase_q == ENABLE_OFF && count_q == 6'(GUARD_CYCLES - 1);
  assign take = request_sync && seen_low_q && (phase_q == IDLE || run_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      acknowledge_q <= 1'b0;
      done_q <= 1'b0;
      select_q <= '0;
      inject_q <= 1'b0;
    end else begin
      if (!request_sync) begin
        seen_low_q <= 1'b1;
        acknowledge_q <= 1'b0;
      end

      if (take) begin
        seen_low_q <= 1'b0;
        acknowledge_q <= 1'b1;
        done_q <= 1'b0;
        select_q <= request_select;
        inject_q <= request_inject;
      end else if (run_end) begin
        done_q <= 1'b1;
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign done = done_q;

  // Sequence a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      count_q <= '0;
      clear_q <= 1'b0;
      bist_enable_reg <= 1'b0;
    end else begin
      clear_q <= 1'b0;
      count_q <= count_q + 6'd1;

      case (phase_q)
        IDLE: begin
          count_q <= '0;
          if (take) begin
            phase_q <= WAIT_GRANT;
          end
        end
        WAIT_GRANT: begin
          count_q <= '0;
          if (arbiter_grant) begin
            phase_q <= HOLD;
          end
        end
        HOLD: begin
          if (count_q == 6'(HOLD_CYCLES - 1)) begin
            clear_q <= 1'b1;
            bist_enable_reg <= 1'b1;
            count_q <= '0;
            phase_q <= ENABLE_ON;
          end
        end
        ENABLE_ON: begin
          if (count_q == 6'(GUARD_CYCLES - 1)) begin
            phase_q <= MARCH;
          end
        end
        MARCH: begin
          count_q <= '0;
          if (last_operation) begin
            phase_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (count_q == 6'(DRAIN_CYCLES - 1)) begin
            bist_enable_reg <= 1'b0;
            count_q <= '0;
            phase_q <= ENABLE_OFF;
          end
        end
        default: begin
          if (run_end) begin
            count_q <= '0;
            phase_q <= take ? WAIT_GRANT : IDLE;
          end
        end
      endcase
    end
  end

  assign arbiter_request = phase_q == WAIT_GRANT;
  assign running = phase_q != IDLE && phase_q != WAIT_GRANT;
  assign busy = phase_q != IDLE;
  assign bist_enable = bist_enable_reg;
  assign bist_clear = clear_q;

  // Clock the sequencer, the broadcast and the fail retime only while busy
  // These registers are zero or unchanged outside a run, and the reset needs an edge.
  rect_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(busy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_sequence_clk)
  );

  // Check that the sequencer clock pulses only while busy or in reset
  rect_gate_check u_sequence_check (
    .clk(clk),
    .scan_en(scan_en),
    .expected(phase_q != IDLE || !rst_n),
    .gated_clk(gated_sequence_clk),
    .checked_clk(sequence_clk)
  );

  // March C- operation table
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Each runs over the solid background, then the column background and then the physical one.
  always_comb begin
    operation_write = element_q == 3'd0 || second_q;
    case (element_q)
      3'd2, 3'd4: operation_polarity = !second_q;
      3'd1, 3'd3: operation_polarity = second_q;
      default: operation_polarity = 1'b0;
    endcase
    operation_address = (element_q == 3'd3 || element_q == 3'd4) ? ~step_q : step_q;
    last_operation = background_q == rect_pkg::BACKGROUND_PHYSICAL && element_q == 3'd5 && step_q == '1;
  end

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      background_q <= rect_pkg::BACKGROUND_SOLID;
      element_q <= '0;
      second_q <= 1'b0;
      step_q <= '0;
    end else if (phase_q != MARCH) begin
      background_q <= rect_pkg::BACKGROUND_SOLID;
      element_q <= '0;
      second_q <= 1'b0;
      step_q <= '0;
    end else if (element_q != 3'd0 && element_q != 3'd5 && !second_q) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      step_q <= step_q + 9'd1;
      if (step_q == '1) begin
        if (element_q == 3'd5) begin
          element_q <= '0;
          background_q <= background_q + 2'd1;
        end else begin
          element_q <= element_q + 3'd1;
        end
      end
    end
  end

  // Register the broadcast
  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else if (phase_q == MARCH) begin
      bus_q.address <= operation_address;
      bus_q.write <= operation_write;
      bus_q.read <= !operation_write;
      bus_q.polarity <= operation_polarity;
      bus_q.background <= background_q;
      bus_q.compare <= !operation_write;
      bus_q.running <= 1'b0;
    end else begin
      bus_q <= '0;
    end
  end

  // Send the run flag beside the registered operation, for the collars' clock gates
  always_comb begin
    bist_bus = bus_q;
    bist_bus.running = running;
  end
  assign bist_select = select_q;
  assign bist_inject = inject_q;

  // Retime the fail flags for the TAP
  // No reset here, as in the collars, whose flags the next run's clear sets.
  always_ff @(posedge sequence_clk) begin
    fail_q <= bist_fail;
  end

  assign fail = fail_q;

endmodule
