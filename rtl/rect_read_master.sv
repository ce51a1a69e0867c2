// AXI4 read master

module rect_read_master (
  input  logic clk,
  input  logic rst_n,

  // Row fill bursts
  input  logic fill_request_valid,
  output logic fill_request_ready,
  input  logic [31:8] fill_request_address,
  input  logic [3:0] fill_request_slot,
  input  logic [1:0] fill_request_burst,

  // Height bursts
  input  logic height_request_valid,
  output logic height_request_ready,
  input  logic [31:4] height_request_address,
  input  logic [2:0] height_request_beats,

  // Received beats
  output logic [127:0] beat_data,
  output logic beat_error,
  output logic fill_beat_valid,
  output logic [3:0] fill_beat_slot,
  output logic [1:0] fill_beat_burst,
  output logic [3:0] fill_beat_index,
  output logic height_beat_valid,

  output logic [2:0] outstanding,
  output logic event_read_error,

  // AXI4 read port
  output logic [31:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready
);

  localparam int DEPTH = 4;

  logic [2:0] count;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic burst_fill [DEPTH];
  logic [3:0] burst_last_beat [DEPTH];
  logic [3:0] burst_slot [DEPTH];
  logic [1:0] burst_index [DEPTH];

  logic address_free;
  logic issue_fill;
  logic issue_height;
  logic issue;

  logic r_valid_q;
  logic [127:0] r_data_q;
  logic [1:0] r_resp_q;
  logic r_last_q;
  logic [3:0] beat;
  logic beat_known;
  logic beat_last;
  logic retire;

  // Arbitrate requests, fills first
  assign address_free = !m_axi_arvalid && (count != 3'(DEPTH));
  assign fill_request_ready = address_free;
  assign height_request_ready = address_free && !fill_request_valid;
  assign issue_fill = address_free && fill_request_valid;
  assign issue_height = address_free && !fill_request_valid && height_request_valid;
  assign issue = issue_fill || issue_height;

  // Drive the address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr <= '0;
      m_axi_arlen <= '0;
    end else if (issue_fill) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr <= {fill_request_address, 8'h00};
      m_axi_arlen <= 8'd15;
    end else if (issue_height) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr <= {height_request_address, 4'h0};
      m_axi_arlen <= {5'd0, height_request_beats - 3'd1};
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
    end
  end

  // Register the read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data_q <= m_axi_rdata;
    r_resp_q <= m_axi_rresp;
    r_last_q <= m_axi_rlast;
  end

  // Match beats to outstanding bursts
  assign beat_known = r_valid_q && (count != 3'd0);
  assign beat_last = beat == burst_last_beat[read_pointer];
  assign retire = beat_known && beat_last;

  // Track bursts in issue order
  always_ff @(posedge clk) begin
    if (issue) begin
      burst_fill[write_pointer] <= issue_fill;
      burst_last_beat[write_pointer] <= issue_fill ? 4'd15 : {1'b0, height_request_beats - 3'd1};
      burst_slot[write_pointer] <= fill_request_slot;
      burst_index[write_pointer] <= fill_request_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      beat <= '0;
    end else begin
      if (issue) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(issue) - 3'(retire);
      if (retire) begin
        beat <= '0;
      end else if (beat_known) begin
        beat <= beat + 4'd1;
      end
    end
  end

  // Flag error responses and RLAST mismatches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_read_error <= 1'b0;
    end else begin
      event_read_error <= r_valid_q && (!beat_known || (r_resp_q != 2'b00) || (r_last_q != beat_last));
    end
  end

  assign beat_data = r_data_q;
  assign beat_error = r_resp_q != 2'b00;
  assign fill_beat_valid = beat_known && burst_fill[read_pointer];
  assign fill_beat_slot = burst_slot[read_pointer];
  assign fill_beat_burst = burst_index[read_pointer];
  assign fill_beat_index = beat;
  assign height_beat_valid = beat_known && !burst_fill[read_pointer];
  assign outstanding = count;

endmodule
