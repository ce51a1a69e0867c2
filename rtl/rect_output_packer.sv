// Output packer

module rect_output_packer #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tile_start,

  // Pixel group from the lanes
  input  logic group_valid,
  input  logic [LANES-1:0] present,
  input  logic [LANES*8-1:0] pixels,
  input  logic [LANES-1:0] tile_end,

  output logic full,

  // AXI4-Stream
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  output logic event_beat,
  output logic tile_sent
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 66;

  logic [2:0] position;
  logic [63:0] partial;
  logic first;

  logic [127:0] merged;
  logic [3:0] total;
  logic complete;
  logic ends_tile;
  logic [ENTRY_W-1:0] beat;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [2:0] count;
  logic [2:0] count_next;
  logic [2:0] write_index;
  logic push;
  logic pop;

  // Place the group after the bytes already held
  always_comb begin
    merged = {64'd0, partial};
    total = {1'b0, position};
    for (int k = 0; k < LANES; k++) begin
      if (present[k]) begin
        total = total + 4'd1;
      end
    end

    // Write each byte by a constant index, because Yosys loses variable
    // part-select writes made inside this loop
    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (present[k] && 4'(b) == 4'(position) + 4'(k)) begin
          merged[b*8 +: 8] = pixels[k*8 +: 8];
        end
      end
    end
  end

  assign complete = group_valid && total[3];
  assign ends_tile = group_valid && |(tile_end & present);
  assign beat = {first, ends_tile, merged[63:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      position <= '0;
    end else if (group_valid) begin
      position <= total[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      partial <= complete ? merged[127:64] : merged[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else if (tile_start) begin
      first <= 1'b1;
    end else if (complete) begin
      first <= 1'b0;
    end
  end

  // Buffer the beats, the head entry drives the port
  assign push = complete;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign write_index = count - 3'(pop);
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_index == 3'(i))) begin
          entry[i] <= beat;
        end else if (pop && (i < DEPTH - 1)) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end
    end
  end

  // Hold the lanes while the in-flight groups could still fill the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      m_axis_tvalid <= 1'b0;
      full <= 1'b0;
      event_beat <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      count <= count_next;
      m_axis_tvalid <= count_next != 3'd0;
      full <= count_next >= 3'd2;
      event_beat <= pop;
      tile_sent <= pop && m_axis_tlast;
    end
  end

  assign {m_axis_tuser, m_axis_tlast, m_axis_tdata} = entry[0];

  // Check that the buffer never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(push && (write_index >= 3'(DEPTH))));

endmodule
