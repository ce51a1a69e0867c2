// Sampling back end

module rect_back_end #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Tile parameters
  input  logic [7:0] tile_fill,
  input  logic [31:8] frame_base,
  input  logic [19:8] frame_stride,
  input  logic [11:0] frame_rows,
  input  logic tile_start,

  // Cell records
  input  logic cell_valid,
  output logic cell_ready,
  input  logic cell_invalid,
  input  logic [27:0] cell_a_u,
  input  logic [27:0] cell_a_v,
  input  logic [27:0] cell_a_gx_u,
  input  logic [27:0] cell_a_gy_u,
  input  logic [27:0] cell_a_gx_v,
  input  logic [27:0] cell_a_gy_v,
  input  logic [27:0] cell_b_u,
  input  logic [27:0] cell_b_v,
  input  logic [27:0] cell_b_gx_u,
  input  logic [27:0] cell_b_gy_u,
  input  logic [27:0] cell_b_gx_v,
  input  logic [27:0] cell_b_gy_v,
  input  logic cell_rows_none,
  input  logic [10:0] cell_row_first,
  input  logic [10:0] cell_row_last,
  input  logic cell_last,

  // Height fetch
  input  logic height_request_valid,
  output logic height_request_ready,
  input  logic [31:4] height_request_address,
  input  logic [2:0] height_request_beats,
  output logic height_beat_valid,
  output logic [127:0] height_beat_data,
  output logic height_beat_error,

  // Tile control and counters
  output logic datapath_done,
  output logic back_end_idle,
  output logic event_stall,
  output logic event_fill,
  output logic event_beat,
  output logic event_read_error,

  // Memory BIST of the line-cache macros
  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic [4*LANES-1:0] bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic [4*LANES-1:0] bist_fail,

  // AXI4 read port
  output logic [31:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // AXI4-Stream output
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready
);

  typedef enum logic [1:0] {
    TILE_IDLE,
    TILE_CLEAR,
    TILE_RUN,
    TILE_DRAIN
  } tile_state_t;

  tile_state_t state;
  logic tags_clear;
  logic [11:0] row_limit;
  logic lane_clock;

  // Walker to lanes
  logic [LANES-1:0] span_space;
  logic [LANES-1:0] span_push;
  logic [LANES*28-1:0] span_u;
  logic [LANES*28-1:0] span_v;
  logic [LANES*28-1:0] span_step_u;
  logic [LANES*28-1:0] span_step_v;
  logic [LANES*3-1:0] span_count;
  logic [LANES-1:0] span_invalid;
  logic [LANES-1:0] span_pad;
  logic [LANES-1:0] span_cell_end;
  logic [LANES-1:0] span_tile_end;

  // Cell row ranges
  logic range_push;
  logic range_pop;
  logic range_none;
  logic [10:0] range_first;
  logic [10:0] range_last;
  logic [1:0] range_count;
  logic range_none_q [2];
  logic [10:0] range_first_q [2];
  logic [10:0] range_last_q [2];
  logic current_none;
  logic [10:0] current_first;
  logic [10:0] current_last;
  logic next_none;
  logic [10:0] next_first;
  logic [10:0] next_last;

  // Lanes
  logic [LANES-1:0] next_ready;
  logic lane_load;
  logic lane_enable;
  logic [LANES-1:0] lane_read;
  logic [LANES*4-1:0] bank_read;
  logic [LANES*4-1:0] address_bank_access;
  logic [LANES*3-1:0] address_byte;
  logic [LANES-1:0] address_word_parity;
  logic [LANES-1:0] lane_error;
  logic [LANES-1:0] step_valid;
  logic [LANES-1:0] step_access;
  logic [LANES*11-1:0] step_row;
  logic [LANES-1:0] address_valid;
  logic [LANES-1:0] address_access;
  logic [LANES*11-1:0] address_row;
  logic [LANES-1:0] address_cell_end;
  logic [LANES-1:0] pixel_valid;
  logic [LANES-1:0] pixel_present;
  logic [LANES-1:0] pixel_tile_end;
  logic [LANES*8-1:0] pixel;

  // Row tags
  logic [15:0] tag_valid;
  logic [15:0] tag_pending;
  logic [16*11-1:0] tag_row;
  logic row_miss;
  logic stall;
  logic demand_valid;
  logic [10:0] demand_row;

  // Loader and read master
  logic loader_idle;
  logic allocate_valid;
  logic [3:0] allocate_slot;
  logic [10:0] allocate_row;
  logic complete_valid;
  logic [3:0] complete_slot;
  logic complete_error;
  logic fill_request_valid;
  logic fill_request_ready;
  logic [31:8] fill_request_address;
  logic [3:0] fill_request_slot;
  logic [1:0] fill_request_burst;
  logic [127:0] beat_data;
  logic beat_error;
  logic fill_beat_valid;
  logic [3:0] fill_beat_slot;
  logic [1:0] fill_beat_burst;
  logic [3:0] fill_beat_index;
  logic [2:0] outstanding;
  logic fill_write;
  logic fill_write_parity;
  logic [8:0] fill_write_address;
  logic [127:0] fill_write_data;

  logic output_full;
  logic tile_sent;
  logic quiet;

  // Sequence the tile
  assign quiet = (outstanding == 3'd0) && loader_idle;
  assign tags_clear = (state == TILE_CLEAR) && quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TILE_IDLE;
      datapath_done <= 1'b0;
    end else begin
      datapath_done <= 1'b0;
      case (state)
        TILE_IDLE: begin
          if (tile_start) begin
            state <= TILE_CLEAR;
          end
        end
        TILE_CLEAR: begin
          if (tags_clear) begin
            state <= TILE_RUN;
          end
        end
        TILE_RUN: begin
          if (tile_sent) begin
            state <= TILE_DRAIN;
          end
        end
        default: begin
          if (quiet) begin
            state <= TILE_IDLE;
            datapath_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign back_end_idle = state == TILE_IDLE;

  // Find the last row that can start a neighbourhood
  always_ff @(posedge clk) begin
    if (tile_start) begin
      if (frame_rows < 12'd2) begin
        row_limit <= 12'h800;
      end else if (frame_rows > 12'd2047) begin
        row_limit <= 12'd2045;
      end else begin
        row_limit <= frame_rows - 12'd2;
      end
    end
  end

  // Stop the lane and walker clocks between tiles
  rect_clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable((state != TILE_IDLE) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clock)
  );

  rect_edge_walker #(
    .LANES(LANES)
  ) u_edge_walker (
    .clk(lane_clock),
    .rst_n(rst_n),
    .run(state == TILE_RUN),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_invalid(cell_invalid),
    .cell_a_u(cell_a_u),
    .cell_a_v(cell_a_v),
    .cell_a_gx_u(cell_a_gx_u),
    .cell_a_gy_u(cell_a_gy_u),
    .cell_a_gx_v(cell_a_gx_v),
    .cell_a_gy_v(cell_a_gy_v),
    .cell_b_u(cell_b_u),
    .cell_b_v(cell_b_v),
    .cell_b_gx_u(cell_b_gx_u),
    .cell_b_gy_u(cell_b_gy_u),
    .cell_b_gx_v(cell_b_gx_v),
    .cell_b_gy_v(cell_b_gy_v),
    .cell_rows_none(cell_rows_none),
    .cell_row_first(cell_row_first),
    .cell_row_last(cell_row_last),
    .cell_last(cell_last),
    .range_space(range_count != 2'd2),
    .range_push(range_push),
    .range_none(range_none),
    .range_first(range_first),
    .range_last(range_last),
    .span_space(span_space),
    .span_push(span_push),
    .span_u(span_u),
    .span_v(span_v),
    .span_step_u(span_step_u),
    .span_step_v(span_step_v),
    .span_count(span_count),
    .span_invalid(span_invalid),
    .span_pad(span_pad),
    .span_cell_end(span_cell_end),
    .span_tile_end(span_tile_end)
  );

  // Track the rows of the current and the next cell
  assign range_pop = lane_enable && address_valid[0] && |address_cell_end;

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      range_count <= '0;
    end else begin
      range_count <= range_count + 2'(range_push) - 2'(range_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (range_pop) begin
      range_none_q[0] <= range_none_q[1];
      range_first_q[0] <= range_first_q[1];
      range_last_q[0] <= range_last_q[1];
    end
    if (range_push) begin
      if (range_count == 2'd0 || (range_count == 2'd1 && range_pop)) begin
        range_none_q[0] <= range_none;
        range_first_q[0] <= range_first;
        range_last_q[0] <= range_last;
      end else begin
        range_none_q[1] <= range_none;
        range_first_q[1] <= range_first;
        range_last_q[1] <= range_last;
      end
    end
  end

  assign current_none = (range_count == 2'd0) || range_none_q[0];
  assign current_first = range_first_q[0];
  assign current_last = range_last_q[0];

  always_comb begin
    if (range_count == 2'd2) begin
      next_none = range_none_q[1];
      next_first = range_first_q[1];
      next_last = range_last_q[1];
    end else begin
      next_none = !cell_valid || cell_rows_none;
      next_first = cell_row_first;
      next_last = cell_row_last;
    end
  end

  // Step the lanes together
  assign lane_load = lane_enable && (&next_ready);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [35:0] bank_address;
    logic [2:0] read_byte;
    logic read_word_parity;
    logic [1:0][15:0] pair_pixels;

    rect_lane u_lane (
      .clk(lane_clock),
      .rst_n(rst_n),
      .span_push(span_push[k]),
      .span_u(span_u[k*28 +: 28]),
      .span_v(span_v[k*28 +: 28]),
      .span_step_u(span_step_u[k*28 +: 28]),
      .span_step_v(span_step_v[k*28 +: 28]),
      .span_count(span_count[k*3 +: 3]),
      .span_invalid(span_invalid[k]),
      .span_pad(span_pad[k]),
      .span_cell_end(span_cell_end[k]),
      .span_tile_end(span_tile_end[k]),
      .span_space(span_space[k]),
      .next_ready(next_ready[k]),
      .load(lane_load),
      .enable(lane_enable),
      .row_limit(row_limit),
      .step_valid(step_valid[k]),
      .step_access(step_access[k]),
      .step_row(step_row[k*11 +: 11]),
      .address_valid(address_valid[k]),
      .address_access(address_access[k]),
      .address_row(address_row[k*11 +: 11]),
      .address_cell_end(address_cell_end[k]),
      .bank_address(bank_address),
      .address_bank_access(address_bank_access[k*4 +: 4]),
      .address_byte(address_byte[k*3 +: 3]),
      .address_word_parity(address_word_parity[k]),
      .row_error(lane_error[k]),
      .read_byte(read_byte),
      .read_word_parity(read_word_parity),
      .pair_pixels(pair_pixels),
      .fill_value(tile_fill),
      .pixel_valid(pixel_valid[k]),
      .pixel_present(pixel_present[k]),
      .pixel_tile_end(pixel_tile_end[k]),
      .pixel(pixel[k*8 +: 8])
    );

    rect_line_cache u_line_cache (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(bank_read[k*4 +: 4]),
      .read_address(bank_address),
      .read_byte(read_byte),
      .read_word_parity(read_word_parity),
      .pair_pixels(pair_pixels),
      .write(fill_write),
      .write_parity(fill_write_parity),
      .write_address(fill_write_address),
      .write_data(fill_write_data),
      .bist_enable(bist_enable),
      .bist_bus(bist_bus),
      .bist_select(bist_select[k*4 +: 4]),
      .bist_inject(bist_inject),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[k*4 +: 4])
    );
  end

  rect_row_tags #(
    .LANES(LANES)
  ) u_row_tags (
    .clk(clk),
    .rst_n(rst_n),
    .clear(tags_clear),
    .allocate_valid(allocate_valid),
    .allocate_slot(allocate_slot),
    .allocate_row(allocate_row),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .complete_error(complete_error),
    .tag_valid(tag_valid),
    .tag_pending(tag_pending),
    .tag_row(tag_row),
    .step_valid(step_valid[0]),
    .step_access(step_access),
    .step_row(step_row),
    .address_valid(address_valid[0]),
    .address_access(address_access),
    .address_row(address_row),
    .address_bank_access(address_bank_access),
    .fill_write(fill_write),
    .output_full(output_full),
    .lane_enable(lane_enable),
    .lane_read(lane_read),
    .bank_read(bank_read),
    .lane_error(lane_error),
    .row_miss(row_miss),
    .stall(stall),
    .demand_valid(demand_valid),
    .demand_row(demand_row)
  );

  rect_row_loader u_row_loader (
    .clk(clk),
    .rst_n(rst_n),
    .enable(state == TILE_RUN),
    .frame_base(frame_base),
    .frame_stride(frame_stride),
    .demand_valid(demand_valid),
    .demand_row(demand_row),
    .current_none(current_none),
    .current_first(current_first),
    .current_last(current_last),
    .next_none(next_none),
    .next_first(next_first),
    .next_last(next_last),
    .tag_valid(tag_valid),
    .tag_pending(tag_pending),
    .tag_row(tag_row),
    .allocate_valid(allocate_valid),
    .allocate_slot(allocate_slot),
    .allocate_row(allocate_row),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .complete_error(complete_error),
    .fill_request_valid(fill_request_valid),
    .fill_request_ready(fill_request_ready),
    .fill_request_address(fill_request_address),
    .fill_request_slot(fill_request_slot),
    .fill_request_burst(fill_request_burst),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .fill_beat_valid(fill_beat_valid),
    .fill_beat_slot(fill_beat_slot),
    .fill_beat_burst(fill_beat_burst),
    .fill_beat_index(fill_beat_index),
    .write(fill_write),
    .write_parity(fill_write_parity),
    .write_address(fill_write_address),
    .write_data(fill_write_data),
    .idle(loader_idle),
    .event_fill(event_fill)
  );

  rect_read_master u_read_master (
    .clk(clk),
    .rst_n(rst_n),
    .fill_request_valid(fill_request_valid),
    .fill_request_ready(fill_request_ready),
    .fill_request_address(fill_request_address),
    .fill_request_slot(fill_request_slot),
    .fill_request_burst(fill_request_burst),
    .height_request_valid(height_request_valid),
    .height_request_ready(height_request_ready),
    .height_request_address(height_request_address),
    .height_request_beats(height_request_beats),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .fill_beat_valid(fill_beat_valid),
    .fill_beat_slot(fill_beat_slot),
    .fill_beat_burst(fill_beat_burst),
    .fill_beat_index(fill_beat_index),
    .height_beat_valid(height_beat_valid),
    .outstanding(outstanding),
    .event_read_error(event_read_error),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  assign height_beat_data = beat_data;
  assign height_beat_error = beat_error;

  rect_output_packer #(
    .LANES(LANES)
  ) u_output_packer (
    .clk(clk),
    .rst_n(rst_n),
    .tile_start(tile_start),
    .group_valid(pixel_valid[0]),
    .present(pixel_present),
    .pixels(pixel),
    .tile_end(pixel_tile_end),
    .full(output_full),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .event_beat(event_beat),
    .tile_sent(tile_sent)
  );

  // Count cycles held by the row tags or a fill write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stall <= 1'b0;
    end else begin
      event_stall <= (step_valid[0] || address_valid[0]) && (stall || fill_write);
    end
  end

  // Check that no read follows a miss
  assert property (@(posedge clk) disable iff (!rst_n) !($past(row_miss) && ((lane_read != '0) || (bank_read != '0))));

  // Check that each line-cache macro is read exactly when its lane's pair needs it
  // Pixels x and x + 1 lie in rows of both parities, in the word of x and, when x mod 8 = 7, in the next word.
  for (genvar k = 0; k < LANES; k++) begin : g_read_check
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_n)
                       bank_read[k*4 + b] == (lane_read[k] && ((address_word_parity[k] == 1'(b % 2))
                                                                 || (address_byte[k*3 +: 3] == 3'd7))));
    end
  end

  // Check that the lanes move in lock-step
  assert property (@(posedge clk) disable iff (!rst_n)
                   ((step_valid == '0) || (step_valid == '1)) && ((address_valid == '0) || (address_valid == '1))
                   && ((pixel_valid == '0) || (pixel_valid == '1)));

endmodule
