// Tile control and performance counters

module rect_tile_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic axil_reset_notice,

  input  logic start_request,
  output logic start_acknowledge,
  output logic core_busy,
  output logic tile_done,
  output logic read_error,

  input  logic [7:0] next_fill,
  input  logic [7:0] next_tile_width,
  input  logic [7:0] next_tile_height,
  input  logic [31:8] next_frame_base,
  input  logic [19:8] next_frame_stride,
  input  logic [11:0] next_frame_rows,
  input  logic [31:4] next_dem_base,
  input  logic [15:4] next_dem_stride,
  input  logic [11:0][23:0] next_pose,

  output logic tile_start,
  output logic [7:0] tile_fill,
  output logic [7:0] tile_width,
  output logic [7:0] tile_height,
  output logic [31:8] frame_base,
  output logic [19:8] frame_stride,
  output logic [11:0] frame_rows,
  output logic [31:4] dem_base,
  output logic [15:4] dem_stride,
  output logic signed [23:0] pose [0:11],

  input  logic datapath_done,
  input  logic front_end_idle,
  input  logic back_end_idle,
  input  logic event_stall,
  input  logic event_fill,
  input  logic event_beat,
  input  logic event_read_error,

  input  logic bist_request,
  input  logic bist_running,
  output logic bist_grant,

  output logic [31:0] perf_busy,
  output logic [31:0] perf_stall,
  output logic [31:0] perf_fills,
  output logic [31:0] perf_beats
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FINISH
  } state_t;

  state_t state_q;
  logic finish_last_q;
  logic acknowledge_q;
  logic start_q;
  logic grant_q;
  logic request_seen;
  logic tile_pending;
  logic bist_first_q;
  logic accept;
  logic grant;
  logic empty_tile;
  logic read_error_q;
  logic read_error_hold_q;

  logic active_clk;
  logic [7:0] fill_q;
  logic [7:0] width_q;
  logic [7:0] height_q;
  logic [31:8] frame_base_q;
  logic [19:8] frame_stride_q;
  logic [11:0] frame_rows_q;
  logic [31:4] dem_base_q;
  logic [15:4] dem_stride_q;
  logic [11:0][23:0] pose_q;

  logic [31:0] busy_count_q;
  logic [31:0] stall_count_q;
  logic [31:0] fill_count_q;
  logic [31:0] beat_count_q;

  // Arbitrate tile start against BIST start
  // The one that arrives first goes first, and a tile start wins when both arrive in
  // one cycle. bist_first_q records a BIST request that arrived while no tile start was
  // pending: it holds every later tile start off until the grant. The grant blocks tile
  // starts until the BIST controller reports its own running state.
  assign request_seen = start_request & !axil_reset_notice;
  assign tile_pending = request_seen && !acknowledge_q;
  assign accept = tile_pending && state_q == IDLE && !bist_running && !grant_q && !bist_first_q;
  assign grant = bist_request && !accept && state_q == IDLE && !bist_running && !grant_q
              && front_end_idle && back_end_idle;
  assign empty_tile = next_tile_width == '0 || next_tile_height == '0;

  // Tile sequence
  // FINISH lasts two cycles, so that the register clock samples tile_done exactly
  // once and sees BUSY fall no earlier than DONE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      finish_last_q <= 1'b0;
      acknowledge_q <= 1'b0;
      start_q <= 1'b0;
      grant_q <= 1'b0;
      bist_first_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      grant_q <= grant;
      bist_first_q <= bist_request && (bist_first_q || !tile_pending);

      if (accept) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (accept) begin
            if (empty_tile) begin
              state_q <= FINISH;
            end else begin
              state_q <= RUN;
            end
            start_q <= !empty_tile;
            finish_last_q <= 1'b0;
          end
        end
        RUN: begin
          if (datapath_done) begin
            state_q <= FINISH;
            finish_last_q <= 1'b0;
          end
        end
        default: begin
          finish_last_q <= 1'b1;
          if (finish_last_q) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign start_acknowledge = acknowledge_q;
  assign core_busy = state_q != IDLE;
  assign tile_done = state_q == FINISH;
  assign tile_start = start_q;
  assign bist_grant = grant_q;

  // Active copy of the tile registers
  rect_clock_gate u_active_gate (
    .clk(clk),
    .enable(accept | !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      width_q <= '0;
      height_q <= '0;
      frame_base_q <= '0;
      frame_stride_q <= '0;
      frame_rows_q <= '0;
      dem_base_q <= '0;
      dem_stride_q <= '0;
      pose_q <= '0;
    end else begin
      fill_q <= next_fill;
      width_q <= next_tile_width;
      height_q <= next_tile_height;
      frame_base_q <= next_frame_base;
      frame_stride_q <= next_frame_stride;
      frame_rows_q <= next_frame_rows;
      dem_base_q <= next_dem_base;
      dem_stride_q <= next_dem_stride;
      pose_q <= next_pose;
    end
  end

  assign tile_fill = fill_q;
  assign tile_width = width_q;
  assign tile_height = height_q;
  assign frame_base = frame_base_q;
  assign frame_stride = frame_stride_q;
  assign frame_rows = frame_rows_q;
  assign dem_base = dem_base_q;
  assign dem_stride = dem_stride_q;
  always_comb begin
    for (int index = 0; index < 12; index++) begin
      pose[index] = pose_q[index];
    end
  end

  // Stretch read errors for the register clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_q <= 1'b0;
      read_error_hold_q <= 1'b0;
    end else begin
      read_error_q <= event_read_error;
      read_error_hold_q <= event_read_error | read_error_q;
    end
  end

  assign read_error = read_error_hold_q;

  // Count performance events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count_q <= '0;
      stall_count_q <= '0;
      fill_count_q <= '0;
      beat_count_q <= '0;
    end else if (accept) begin
      busy_count_q <= '0;
      stall_count_q <= '0;
      fill_count_q <= '0;
      beat_count_q <= '0;
    end else begin
      if (state_q == RUN && busy_count_q != '1) begin
        busy_count_q <= busy_count_q + 32'd1;
      end
      if (event_stall && stall_count_q != '1) begin
        stall_count_q <= stall_count_q + 32'd1;
      end
      if (event_fill && fill_count_q != '1) begin
        fill_count_q <= fill_count_q + 32'd1;
      end
      if (event_beat && beat_count_q != '1) begin
        beat_count_q <= beat_count_q + 32'd1;
      end
    end
  end

  assign perf_busy = busy_count_q;
  assign perf_stall = stall_count_q;
  assign perf_fills = fill_count_q;
  assign perf_beats = beat_count_q;

endmodule
