// DEM height stage

module rect_height_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tile_start,
  input  logic [7:0] tile_width,
  input  logic [7:0] tile_height,
  input  logic [31:4] dem_base,
  input  logic [15:4] dem_stride,

  output logic height_request_valid,
  input  logic height_request_ready,
  output logic [31:4] height_request_address,
  output logic [2:0] height_request_beats,
  input  logic height_beat_valid,
  input  logic [127:0] height_beat_data,
  input  logic height_beat_error,

  output logic post_valid,
  input  logic post_ready,
  output logic signed [15:0] post_height,
  output logic post_error,
  output logic post_row_last,

  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic bist_fail
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL
  } buffer_state_t;

  buffer_state_t buffer_state_q [0:1];

  logic [5:0] row_beats;
  logic [6:0] row_words;

  logic [8:0] fetch_row_q;
  logic fetch_active_q;
  logic fetch_done_q;
  logic [5:0] fetch_beat_q;
  logic [31:4] row_address_q;
  logic [31:4] fetch_address_q;
  logic [2:0] credits_q;
  logic [2:0] boundary_beats;
  logic [5:0] remaining_beats;
  logic [2:0] burst_beats;
  logic fetch_begin;
  logic fetch_launch;

  logic [127:0] slot_data [0:3];
  logic [3:0] slot_error_q;
  logic [3:0] slot_clock;
  logic [1:0] slot_write_q;
  logic [1:0] slot_read_q;
  logic [2:0] slot_count_q;
  logic [1:0] drain_word_q;
  logic [4:0] drain_beat_q;
  logic drain_buffer_q;
  logic drain;
  logic drain_beat_done;
  logic drain_row_done;
  logic [31:0] drain_data;
  logic [31:0] beat_error_q [0:1];

  logic [7:0] read_row_q;
  logic [6:0] read_word_q;
  logic read_done_q;
  logic read_buffer;
  logic read;
  logic capture_q;
  logic [6:0] capture_word_q;
  logic capture_error_q;
  logic capture_last_q;
  logic capture_buffer_q;
  logic [31:0] read_data;
  logic [31:0] word_q;
  logic capture_clock;
  logic word_valid_q;
  logic word_error_q;
  logic [7:0] post_index_q;
  logic post_take;

  logic memory_write;
  logic [7:0] memory_address;

  // Size a post row
  assign row_beats = 6'(({1'b0, tile_width} + 9'd8) >> 3);
  assign row_words = 7'(({1'b0, tile_width} + 9'd2) >> 1);

  // Split the row into bursts
  // A burst stops at the next 64-byte boundary and is issued only when the
  // beat buffer can take all of it, because the read master holds RREADY high.
  assign boundary_beats = 3'd4 - {1'b0, fetch_address_q[5:4]};
  assign remaining_beats = row_beats - fetch_beat_q;
  assign burst_beats = (remaining_beats < 6'(boundary_beats)) ? remaining_beats[2:0] : boundary_beats;

  assign fetch_begin = !fetch_done_q && !fetch_active_q
                       && (buffer_state_q[fetch_row_q[0]] == BUFFER_FREE);
  assign fetch_launch = fetch_active_q && (!height_request_valid || height_request_ready)
                        && (credits_q >= burst_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row_q <= '0;
      fetch_active_q <= 1'b0;
      fetch_done_q <= 1'b1;
      fetch_beat_q <= '0;
      row_address_q <= '0;
      fetch_address_q <= '0;
      height_request_valid <= 1'b0;
      height_request_address <= '0;
      height_request_beats <= '0;
    end else if (tile_start) begin
      fetch_row_q <= '0;
      fetch_active_q <= 1'b0;
      fetch_done_q <= 1'b0;
      row_address_q <= dem_base;
      height_request_valid <= 1'b0;
    end else begin
      if (fetch_begin) begin
        fetch_active_q <= 1'b1;
        fetch_beat_q <= '0;
        fetch_address_q <= row_address_q;
        row_address_q <= row_address_q + 28'(dem_stride);
      end else if (fetch_launch) begin
        fetch_beat_q <= fetch_beat_q + 6'(burst_beats);
        fetch_address_q <= fetch_address_q + 28'(burst_beats);
        if (fetch_beat_q + 6'(burst_beats) == row_beats) begin
          fetch_active_q <= 1'b0;
          fetch_row_q <= fetch_row_q + 9'd1;
          if (fetch_row_q == {1'b0, tile_height}) begin
            fetch_done_q <= 1'b1;
          end
        end
      end

      if (fetch_launch) begin
        height_request_valid <= 1'b1;
        height_request_address <= fetch_address_q;
        height_request_beats <= burst_beats;
      end else if (height_request_ready) begin
        height_request_valid <= 1'b0;
      end
    end
  end

  // Count free beat slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'd4;
    end else if (tile_start) begin
      credits_q <= 3'd4;
    end else begin
      credits_q <= credits_q - (fetch_launch ? burst_beats : 3'd0) + {2'b00, drain_beat_done};
    end
  end

  // Store beats in the four-slot buffer
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    rect_clock_gate u_slot_gate (
      .clk(clk),
      .enable(height_beat_valid && (slot_write_q == 2'(slot))),
      .test_enable(scan_en),
      .gated_clk(slot_clock[slot])
    );

    logic [127:0] data_q;

    always_ff @(posedge slot_clock[slot]) begin
      data_q <= height_beat_data;
    end

    assign slot_data[slot] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_error_q <= '0;
      slot_write_q <= '0;
      slot_read_q <= '0;
      slot_count_q <= '0;
      drain_word_q <= '0;
      drain_beat_q <= '0;
      drain_buffer_q <= 1'b0;
    end else if (tile_start) begin
      slot_write_q <= '0;
      slot_read_q <= '0;
      slot_count_q <= '0;
      drain_word_q <= '0;
      drain_beat_q <= '0;
      drain_buffer_q <= 1'b0;
    end else begin
      if (height_beat_valid) begin
        slot_error_q[slot_write_q] <= height_beat_error;
        slot_write_q <= slot_write_q + 2'd1;
      end
      slot_count_q <= slot_count_q + {2'b00, height_beat_valid} - {2'b00, drain_beat_done};

      if (drain) begin
        drain_word_q <= drain_word_q + 2'd1;
      end
      if (drain_beat_done) begin
        slot_read_q <= slot_read_q + 2'd1;
        drain_beat_q <= drain_row_done ? 5'd0 : drain_beat_q + 5'd1;
      end
      if (drain_row_done) begin
        drain_buffer_q <= !drain_buffer_q;
      end
    end
  end

  // Drain one word a cycle into the macro
  // A read takes the port first, since it is rare and the buffer is sized
  // by credits rather than by drain rate.
  assign drain = (slot_count_q != 3'd0) && !read;
  assign drain_beat_done = drain && (drain_word_q == 2'd3);
  assign drain_row_done = drain_beat_done && ({1'b0, drain_beat_q} == row_beats - 6'd1);
  assign drain_data = slot_data[slot_read_q][32 * drain_word_q +: 32];

  // Keep the error flag of every beat
  always_ff @(posedge clk) begin
    if (drain_beat_done) begin
      beat_error_q[drain_buffer_q][drain_beat_q] <= slot_error_q[slot_read_q];
    end
  end

  // Track both row buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state_q[0] <= BUFFER_FREE;
      buffer_state_q[1] <= BUFFER_FREE;
    end else if (tile_start) begin
      buffer_state_q[0] <= BUFFER_FREE;
      buffer_state_q[1] <= BUFFER_FREE;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fetch_begin && (fetch_row_q[0] == index[0])) begin
          buffer_state_q[index] <= BUFFER_FILLING;
        end else if (drain_row_done && (drain_buffer_q == index[0])) begin
          buffer_state_q[index] <= BUFFER_FULL;
        end else if (capture_q && capture_last_q && (capture_buffer_q == index[0])) begin
          buffer_state_q[index] <= BUFFER_FREE;
        end
      end
    end
  end

  // Read one word of two posts
  assign read_buffer = read_row_q[0];
  assign read = !read_done_q && !word_valid_q && !capture_q
                && (buffer_state_q[read_buffer] == BUFFER_FULL);

  assign memory_write = drain;
  assign memory_address = read ? {read_buffer, read_word_q} : {drain_buffer_q, drain_beat_q, drain_word_q};

  rect_sram_256x32 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read),
    .write(memory_write),
    .address(memory_address),
    .write_data(drain_data),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row_q <= '0;
      read_word_q <= '0;
      read_done_q <= 1'b1;
      capture_q <= 1'b0;
      capture_word_q <= '0;
      capture_error_q <= 1'b0;
      capture_last_q <= 1'b0;
      capture_buffer_q <= 1'b0;
    end else if (tile_start) begin
      read_row_q <= '0;
      read_word_q <= '0;
      read_done_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      capture_q <= read;
      if (read) begin
        capture_word_q <= read_word_q;
        capture_error_q <= beat_error_q[read_buffer][read_word_q[6:2]];
        capture_last_q <= (read_word_q == row_words - 7'd1);
        capture_buffer_q <= read_buffer;
        if (read_word_q == row_words - 7'd1) begin
          read_word_q <= '0;
          read_row_q <= read_row_q + 8'd1;
          if (read_row_q == tile_height) begin
            read_done_q <= 1'b1;
          end
        end else begin
          read_word_q <= read_word_q + 7'd1;
        end
      end
    end
  end

  // Capture the macro output directly
  rect_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_q),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    word_q <= read_data;
  end

  // Hand the posts out one by one
  assign post_take = post_valid && post_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      word_error_q <= 1'b0;
      post_index_q <= '0;
    end else if (tile_start) begin
      word_valid_q <= 1'b0;
    end else if (capture_q) begin
      word_valid_q <= 1'b1;
      word_error_q <= capture_error_q;
      post_index_q <= {capture_word_q, 1'b0};
    end else if (post_take) begin
      post_index_q <= post_index_q + 8'd1;
      if (post_row_last || post_index_q[0]) begin
        word_valid_q <= 1'b0;
      end
    end
  end

  assign post_valid = word_valid_q;
  assign post_height = post_index_q[0] ? word_q[31:16] : word_q[15:0];
  assign post_error = word_error_q;
  assign post_row_last = (post_index_q == tile_width);

endmodule
