// JTAG TAP controller

module rect_tap #(
  parameter int MACROS = 10
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_en,

  output logic mbist_request,
  output logic [MACROS-1:0] mbist_select,
  output logic mbist_inject,
  input  logic mbist_acknowledge,
  input  logic mbist_done,
  input  logic [MACROS-1:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1E5C_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int MBIST_W = MACROS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state_q;
  state_t state_next;
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shifted;
  logic tdo_q;
  logic tdo_en_q;

  logic request_q;
  logic [MACROS-1:0] select_q;
  logic inject_q;
  logic acknowledge_sync;
  logic done_sync;
  logic raise;
  logic wait_q;
  logic acknowledge_low_q;
  logic report_done;

  // State transitions
  always_comb begin
    if (tms) begin
      case (state_q)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE: state_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN: state_next = SELECT_IR_SCAN;
        CAPTURE_DR: state_next = EXIT1_DR;
        SHIFT_DR: state_next = EXIT1_DR;
        EXIT1_DR: state_next = UPDATE_DR;
        PAUSE_DR: state_next = EXIT2_DR;
        EXIT2_DR: state_next = UPDATE_DR;
        UPDATE_DR: state_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN: state_next = TEST_LOGIC_RESET;
        CAPTURE_IR: state_next = EXIT1_IR;
        SHIFT_IR: state_next = EXIT1_IR;
        EXIT1_IR: state_next = UPDATE_IR;
        PAUSE_IR: state_next = EXIT2_IR;
        EXIT2_IR: state_next = UPDATE_IR;
        default: state_next = SELECT_DR_SCAN;
      endcase
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE: state_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN: state_next = CAPTURE_DR;
        CAPTURE_DR: state_next = SHIFT_DR;
        SHIFT_DR: state_next = SHIFT_DR;
        EXIT1_DR: state_next = PAUSE_DR;
        PAUSE_DR: state_next = PAUSE_DR;
        EXIT2_DR: state_next = SHIFT_DR;
        UPDATE_DR: state_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN: state_next = CAPTURE_IR;
        CAPTURE_IR: state_next = SHIFT_IR;
        SHIFT_IR: state_next = SHIFT_IR;
        EXIT1_IR: state_next = PAUSE_IR;
        PAUSE_IR: state_next = PAUSE_IR;
        EXIT2_IR: state_next = SHIFT_IR;
        default: state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Data register shift path
  // One shift register serves every data register. Its length follows the
  // instruction, so TDI enters at the top bit of the selected register.
  always_comb begin
    dr_shifted = {1'b0, dr_shift_q[31:1]};
    case (ir_q)
      IR_IDCODE: dr_shifted[31] = tdi;
      IR_MBIST_CTRL, IR_MBIST_STATUS: dr_shifted[MBIST_W-1] = tdi;
      default: dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= '0;
      case (ir_q)
        IR_IDCODE: dr_shift_q <= IDCODE_VALUE;
        IR_MBIST_CTRL: dr_shift_q[MBIST_W-1:0] <= {select_q, inject_q, request_q};
        IR_MBIST_STATUS: begin
          dr_shift_q[0] <= !wait_q & acknowledge_sync & !done_sync;
          dr_shift_q[1] <= report_done;
          dr_shift_q[MBIST_W-1:2] <= report_done ? mbist_fail : '0;
        end
        default: dr_shift_q[0] <= 1'b0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // MBIST request on Update-DR
  // An Update-DR with start set raises a request that is low, whatever the core is doing,
  // and one with start clear drops it. The core takes a request raised during a run when
  // that run ends.
  // wait_q marks a raised request that the TAP has not yet seen taken: the acknowledge seen
  // low after the raise and then high, with done low. Until then MBIST_STATUS reports neither
  // busy nor done, so the host never reads the done and fail bits of an earlier run as its own.
  assign raise = state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL && dr_shift_q[0] && !request_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
      wait_q <= 1'b0;
      acknowledge_low_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      request_q <= 1'b0;
      wait_q <= 1'b0;
      acknowledge_low_q <= 1'b0;
    end else if (raise) begin
      request_q <= 1'b1;
      wait_q <= 1'b1;
      acknowledge_low_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL && !dr_shift_q[0]) begin
      request_q <= 1'b0;
      wait_q <= 1'b0;
    end else if (wait_q) begin
      if (!acknowledge_sync) begin
        acknowledge_low_q <= 1'b1;
      end
      if (acknowledge_sync && acknowledge_low_q && !done_sync) begin
        wait_q <= 1'b0;
      end
    end
  end

  assign report_done = done_sync & !wait_q;

  // Select and inject have no reset and change only with a rising request
  always_ff @(negedge tck) begin
    if (raise) begin
      select_q <= dr_shift_q[MBIST_W-1:2];
      inject_q <= dr_shift_q[1];
    end
  end

  assign mbist_request = request_q;
  assign mbist_select = select_q;
  assign mbist_inject = inject_q;

  // Synchronize acknowledge and done
  rect_synchronizer #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(mbist_acknowledge),
    .data_out(acknowledge_sync)
  );

  rect_synchronizer #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(mbist_done),
    .data_out(done_sync)
  );

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_shift_q[0];
      tdo_en_q <= state_q == SHIFT_IR || state_q == SHIFT_DR;
    end
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
