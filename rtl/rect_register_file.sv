// AXI4-Lite register file

module rect_register_file (
  input  logic s_axil_aclk,
  input  logic s_axil_aresetn,
  input  logic scan_en,

  input  logic [7:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [7:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  output logic [7:0] next_fill,
  output logic [7:0] next_tile_width,
  output logic [7:0] next_tile_height,
  output logic [31:8] next_frame_base,
  output logic [19:8] next_frame_stride,
  output logic [11:0] next_frame_rows,
  output logic [31:4] next_dem_base,
  output logic [15:4] next_dem_stride,
  output logic [11:0][23:0] next_pose,

  output logic start_request,
  input  logic start_acknowledge,
  input  logic core_busy,
  input  logic tile_done,
  input  logic read_error,
  input  logic bist_busy,
  input  logic core_reset_notice,
  input  logic [31:0] perf_busy,
  input  logic [31:0] perf_stall,
  input  logic [31:0] perf_fills,
  input  logic [31:0] perf_beats
);

  localparam logic [31:0] ID_VALUE = 32'h4552_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] OFFSET_ID = 8'h00;
  localparam logic [7:0] OFFSET_CTRL = 8'h04;
  localparam logic [7:0] OFFSET_STATUS = 8'h08;
  localparam logic [7:0] OFFSET_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] OFFSET_FILL = 8'h10;
  localparam logic [7:0] OFFSET_TILE_SIZE = 8'h14;
  localparam logic [7:0] OFFSET_FRAME_BASE = 8'h18;
  localparam logic [7:0] OFFSET_FRAME_STRIDE = 8'h1C;
  localparam logic [7:0] OFFSET_FRAME_ROWS = 8'h20;
  localparam logic [7:0] OFFSET_DEM_BASE = 8'h24;
  localparam logic [7:0] OFFSET_DEM_STRIDE = 8'h28;
  localparam logic [7:0] OFFSET_POSE0 = 8'h40;
  localparam logic [7:0] OFFSET_POSE11 = 8'h6C;
  localparam logic [7:0] OFFSET_PERF_BUSY = 8'h80;
  localparam logic [7:0] OFFSET_PERF_STALL = 8'h84;
  localparam logic [7:0] OFFSET_PERF_FILLS = 8'h88;
  localparam logic [7:0] OFFSET_PERF_BEATS = 8'h8C;

  logic write_accept_q;
  logic write_commit_q;
  logic [7:0] write_offset_q;
  logic [31:0] write_data_q;
  logic [3:0] write_strobe_q;
  logic [31:0] write_mask;
  logic write_held;
  logic bvalid_q;
  logic [1:0] bresp_q;

  logic read_accept_q;
  logic read_commit_q;
  logic [7:0] read_offset_q;
  logic rvalid_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic [23:0] read_pose;

  logic pending_q;
  logic request_q;
  logic owned_q;
  logic done_owned;
  logic done_q;
  logic rerr_q;
  logic [3:2] irq_enable_q;
  logic irq_q;

  logic acknowledge_seen;
  logic busy_seen;
  logic done_seen;
  logic read_error_seen;
  logic bist_busy_seen;

  logic shadow_write;
  logic shadow_clk;
  logic [7:0] fill_q;
  logic [15:0] tile_size_q;
  logic [31:8] frame_base_q;
  logic [19:8] frame_stride_q;
  logic [11:0] frame_rows_q;
  logic [31:4] dem_base_q;
  logic [15:4] dem_stride_q;
  logic [11:0][23:0] pose_q;

  // Address decode
  function automatic logic is_mapped(input logic [7:0] offset);
    return (offset <= OFFSET_DEM_STRIDE && offset[1:0] == 2'b00)
        || (offset >= OFFSET_POSE0 && offset <= OFFSET_POSE11 && offset[1:0] == 2'b00)
        || (offset >= OFFSET_PERF_BUSY && offset <= OFFSET_PERF_BEATS && offset[1:0] == 2'b00);
  endfunction

  function automatic logic is_shadowed(input logic [7:0] offset);
    return (offset >= OFFSET_FILL && offset <= OFFSET_DEM_STRIDE && offset[1:0] == 2'b00)
        || (offset >= OFFSET_POSE0 && offset <= OFFSET_POSE11 && offset[1:0] == 2'b00);
  endfunction

  // Block core signals while the core is about to reset
  assign acknowledge_seen = start_acknowledge & !core_reset_notice;
  assign busy_seen = core_busy & !core_reset_notice;
  assign done_seen = tile_done & !core_reset_notice;
  assign read_error_seen = read_error & !core_reset_notice;
  assign bist_busy_seen = bist_busy & !core_reset_notice;

  // Write address and data handshake
  // A write to a shadowed register is not accepted while PENDING is set,
  // so AWREADY and WREADY stay low until the core has taken its copy.
  assign write_held = pending_q && is_shadowed(s_axil_awaddr);

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      write_accept_q <= 1'b0;
      write_commit_q <= 1'b0;
      write_offset_q <= '0;
      write_data_q <= '0;
      write_strobe_q <= '0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_commit_q <= 1'b0;

      if (write_accept_q) begin
        write_accept_q <= 1'b0;
        write_commit_q <= 1'b1;
        write_offset_q <= s_axil_awaddr;
        write_data_q <= s_axil_wdata;
        write_strobe_q <= s_axil_wstrb;
      end else if (!write_commit_q && !bvalid_q && s_axil_awvalid && s_axil_wvalid && !write_held) begin
        write_accept_q <= 1'b1;
      end

      if (write_commit_q) begin
        bvalid_q <= 1'b1;
        bresp_q <= is_mapped(write_offset_q) ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_accept_q;
  assign s_axil_wready = write_accept_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  assign write_mask = {{8{write_strobe_q[3]}}, {8{write_strobe_q[2]}}, {8{write_strobe_q[1]}}, {8{write_strobe_q[0]}}};

  // Shadowed next copy
  assign shadow_write = write_commit_q && is_shadowed(write_offset_q);

  rect_clock_gate u_shadow_gate (
    .clk(s_axil_aclk),
    .enable(shadow_write | !s_axil_aresetn),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!s_axil_aresetn) begin
      fill_q <= '0;
      tile_size_q <= '0;
      frame_base_q <= '0;
      frame_stride_q <= '0;
      frame_rows_q <= '0;
      dem_base_q <= '0;
      dem_stride_q <= '0;
      pose_q <= '0;
    end else begin
      case (write_offset_q)
        OFFSET_FILL: fill_q <= (fill_q & ~write_mask[7:0]) | (write_data_q[7:0] & write_mask[7:0]);
        OFFSET_TILE_SIZE: tile_size_q <= (tile_size_q & ~write_mask[15:0]) | (write_data_q[15:0] & write_mask[15:0]);
        OFFSET_FRAME_BASE: frame_base_q <= (frame_base_q & ~write_mask[31:8]) | (write_data_q[31:8] & write_mask[31:8]);
        OFFSET_FRAME_STRIDE: frame_stride_q <= (frame_stride_q & ~write_mask[19:8]) | (write_data_q[19:8] & write_mask[19:8]);
        OFFSET_FRAME_ROWS: frame_rows_q <= (frame_rows_q & ~write_mask[11:0]) | (write_data_q[11:0] & write_mask[11:0]);
        OFFSET_DEM_BASE: dem_base_q <= (dem_base_q & ~write_mask[31:4]) | (write_data_q[31:4] & write_mask[31:4]);
        OFFSET_DEM_STRIDE: dem_stride_q <= (dem_stride_q & ~write_mask[15:4]) | (write_data_q[15:4] & write_mask[15:4]);
        default: begin
          for (int index = 0; index < 12; index++) begin
            if (write_offset_q == OFFSET_POSE0 + 8'(4 * index)) begin
              pose_q[index] <= (pose_q[index] & ~write_mask[23:0]) | (write_data_q[23:0] & write_mask[23:0]);
            end
          end
        end
      endcase
    end
  end

  assign next_fill = fill_q;
  assign next_tile_width = tile_size_q[7:0];
  assign next_tile_height = tile_size_q[15:8];
  assign next_frame_base = frame_base_q;
  assign next_frame_stride = frame_stride_q;
  assign next_frame_rows = frame_rows_q;
  assign next_dem_base = dem_base_q;
  assign next_dem_stride = dem_stride_q;
  assign next_pose = pose_q;

  // Start request, status and interrupt
  // DONE is taken only for a tile that this register file started, so that a tile
  // running across a register reset loses its DONE.
  assign done_owned = done_seen && (owned_q || (request_q && acknowledge_seen));

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      owned_q <= 1'b0;
      done_q <= 1'b0;
      rerr_q <= 1'b0;
      irq_enable_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (write_commit_q && write_offset_q == OFFSET_CTRL && write_strobe_q[0] && write_data_q[0] && !pending_q) begin
        pending_q <= 1'b1;
      end

      if (core_reset_notice) begin
        pending_q <= 1'b0;
        request_q <= 1'b0;
      end else if (request_q && acknowledge_seen) begin
        pending_q <= 1'b0;
        request_q <= 1'b0;
      end else if (pending_q && !acknowledge_seen) begin
        request_q <= 1'b1;
      end

      if (write_commit_q && write_offset_q == OFFSET_STATUS && write_strobe_q[0]) begin
        done_q <= done_q & !write_data_q[2];
        rerr_q <= rerr_q & !write_data_q[3];
      end
      if (request_q && acknowledge_seen) begin
        owned_q <= 1'b1;
      end
      if (done_seen || core_reset_notice) begin
        owned_q <= 1'b0;
      end
      if (done_owned) begin
        done_q <= 1'b1;
      end
      if (read_error_seen) begin
        rerr_q <= 1'b1;
      end

      if (write_commit_q && write_offset_q == OFFSET_IRQ_ENABLE && write_strobe_q[0]) begin
        irq_enable_q <= write_data_q[3:2];
      end

      irq_q <= (done_q & irq_enable_q[2]) | (rerr_q & irq_enable_q[3]);
    end
  end

  assign start_request = request_q;
  assign irq = irq_q;

  // Read data selection
  always_comb begin
    read_value = '0;
    read_pose = '0;
    case (read_offset_q)
      OFFSET_ID: read_value = ID_VALUE;
      OFFSET_STATUS: read_value[4:0] = {bist_busy_seen, rerr_q, done_q, pending_q, busy_seen};
      OFFSET_IRQ_ENABLE: read_value[3:2] = irq_enable_q;
      OFFSET_FILL: read_value[7:0] = fill_q;
      OFFSET_TILE_SIZE: read_value[15:0] = tile_size_q;
      OFFSET_FRAME_BASE: read_value[31:8] = frame_base_q;
      OFFSET_FRAME_STRIDE: read_value[19:8] = frame_stride_q;
      OFFSET_FRAME_ROWS: read_value[11:0] = frame_rows_q;
      OFFSET_DEM_BASE: read_value[31:4] = dem_base_q;
      OFFSET_DEM_STRIDE: read_value[15:4] = dem_stride_q;
      OFFSET_PERF_BUSY: read_value = perf_busy;
      OFFSET_PERF_STALL: read_value = perf_stall;
      OFFSET_PERF_FILLS: read_value = perf_fills;
      OFFSET_PERF_BEATS: read_value = perf_beats;
      default: begin
        for (int index = 0; index < 12; index++) begin
          if (read_offset_q == OFFSET_POSE0 + 8'(4 * index)) begin
            read_pose = pose_q[index];
            read_value = {{8{read_pose[23]}}, read_pose};
          end
        end
      end
    endcase
  end

  // Read address and data handshake
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      read_accept_q <= 1'b0;
      read_commit_q <= 1'b0;
      read_offset_q <= '0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      read_commit_q <= 1'b0;

      if (read_accept_q) begin
        read_accept_q <= 1'b0;
        read_commit_q <= 1'b1;
        read_offset_q <= s_axil_araddr;
      end else if (!read_commit_q && !rvalid_q && s_axil_arvalid) begin
        read_accept_q <= 1'b1;
      end

      if (read_commit_q) begin
        rvalid_q <= 1'b1;
        rresp_q <= is_mapped(read_offset_q) ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_value;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_accept_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

endmodule
