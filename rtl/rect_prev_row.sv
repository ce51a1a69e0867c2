// Previous post row buffer

module rect_prev_row (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tile_start,
  input  logic [7:0] tile_width,
  input  logic [7:0] tile_height,

  input  logic post_valid,
  output logic post_ready,
  input  logic [23:0] post_u,
  input  logic [23:0] post_v,

  output logic corner_valid,
  input  logic corner_ready,
  output logic [23:0] corner_nw_u,
  output logic [23:0] corner_nw_v,
  output logic [23:0] corner_ne_u,
  output logic [23:0] corner_ne_v,
  output logic [23:0] corner_sw_u,
  output logic [23:0] corner_sw_v,
  output logic [23:0] corner_se_u,
  output logic [23:0] corner_se_v,
  output logic corner_last,

  input  logic bist_enable,
  input  rect_pkg::bist_bus_t bist_bus,
  input  logic bist_select,
  input  logic bist_inject,
  input  logic bist_clear,
  output logic bist_fail
);

  localparam int DEPTH = 4;

  logic [47:0] fifo_data [0:DEPTH-1];
  logic [DEPTH-1:0] fifo_clock;
  logic [1:0] fifo_write_q;
  logic [1:0] fifo_read_q;
  logic [2:0] fifo_count_q;
  logic fifo_push;
  logic fifo_pop;

  logic active_q;
  logic second_q;
  logic [7:0] row_q;
  logic [7:0] post_q;
  logic first_row;
  logic row_end;

  logic [47:0] north_west_q;
  logic [47:0] north_east_q;
  logic [47:0] south_west_q;
  logic [47:0] south_east_q;
  logic [47:0] read_data;
  logic read;
  logic write;
  logic capture;
  logic shift_clock;
  logic capture_clock;

  // Let projection run a few posts ahead
  assign post_ready = (fifo_count_q != 3'(DEPTH));
  assign fifo_push = post_valid && post_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rect_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_push && (fifo_write_q == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(fifo_clock[entry])
    );

    logic [47:0] data_q;

    always_ff @(posedge fifo_clock[entry]) begin
      data_q <= {post_u, post_v};
    end

    assign fifo_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else if (tile_start) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // Take a post once the corner registers are free
  // Each post reads its old entry in the first cycle and writes the new post
  // over it in the second, so the last post of a row also renews entry W.
  assign first_row = (row_q == 8'd0);
  assign row_end = (post_q == tile_width);
  assign fifo_pop = active_q && !second_q && (fifo_count_q != 3'd0) && (!corner_valid || corner_ready);
  assign read = fifo_pop && !first_row;
  assign write = second_q;

  rect_sram_256x48 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read),
    .write(write),
    .address(post_q),
    .write_data(south_east_q),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_bus(bist_bus),
    .bist_select(bist_select),
    .bist_inject(bist_inject),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Shift the corners along the row
  rect_clock_gate u_shift_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .gated_clk(shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    north_west_q <= north_east_q;
    south_west_q <= south_east_q;
    south_east_q <= fifo_data[fifo_read_q];
  end

  // Capture the macro output directly
  assign capture = second_q && !first_row;

  rect_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    north_east_q <= read_data;
  end

  // Count posts and emit cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      second_q <= 1'b0;
      row_q <= '0;
      post_q <= '0;
      corner_valid <= 1'b0;
      corner_last <= 1'b0;
    end else if (tile_start) begin
      active_q <= 1'b1;
      second_q <= 1'b0;
      row_q <= '0;
      post_q <= '0;
      corner_valid <= 1'b0;
      corner_last <= 1'b0;
    end else begin
      if (fifo_pop) begin
        second_q <= 1'b1;
      end else if (second_q) begin
        second_q <= 1'b0;
        if (row_end) begin
          post_q <= '0;
          row_q <= row_q + 8'd1;
          if (row_q == tile_height) begin
            active_q <= 1'b0;
          end
        end else begin
          post_q <= post_q + 8'd1;
        end
      end

      if (capture && (post_q != 8'd0)) begin
        corner_valid <= 1'b1;
        corner_last <= (row_q == tile_height) && row_end;
      end else if (corner_ready) begin
        corner_valid <= 1'b0;
      end
    end
  end

  assign corner_nw_u = north_west_q[47:24];
  assign corner_nw_v = north_west_q[23:0];
  assign corner_ne_u = north_east_q[47:24];
  assign corner_ne_v = north_east_q[23:0];
  assign corner_sw_u = south_west_q[47:24];
  assign corner_sw_v = south_west_q[23:0];
  assign corner_se_u = south_east_q[47:24];
  assign corner_se_v = south_east_q[23:0];

endmodule
