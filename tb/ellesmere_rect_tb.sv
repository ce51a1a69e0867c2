// Rectifier top-level testbench

module ellesmere_rect_tb;
  import rect_model_pkg::*;
  import rect_bench_pkg::*;
  import rect_sram_monitor_pkg::*;

  // Lane count of this build, checked against the length of MBIST_STATUS
  parameter int LANES = 2;
  localparam int SCAN_CHAINS = 11;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports must be quiet from this many edges after a reset input falls. The interface gives
  // no such latency, so the bench allows a two-stage synchronizer, its notice and one register.
  localparam int RESET_SETTLE_EDGES = 4;

  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic trst_n = 1'b0;

  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  logic [63:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  real period_ns = 8.333;
  string test_name = "workload";
  string run_name;
  int seed = 1;
  int failures = 0;
  int design_lanes = 0;
  int status_length = 0;
  longint clk_cycle = 0;

`ifdef BENCH_SET_LANES
  ellesmere_rect #(.LANES(LANES)) dut (.*);
`else
  ellesmere_rect dut (.*);
`endif

  rect_axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  rect_stream_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(m_axis_tdata),
    .tuser(m_axis_tuser),
    .tlast(m_axis_tlast),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready)
  );

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s: %s (%0t)", run_name, text, $time);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // Both clocks from one process, s_axil_aclk rising with every other clk edge
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
      #(half);
      clk = 1'b0;
      #(half);
    end
  end

  // TCK at 20 MHz with its own phase
  initial begin
    #(13.7);
    forever #25 tck = ~tck;
  end

  always @(posedge clk)
    clk_cycle++;

  // Outputs quiet while a domain is in reset
  int core_reset_edges = 0;
  int lite_reset_edges = 0;
  int core_run_edges = 0;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_run_edges = rst_n ? core_run_edges + 1 : 0;
    if (core_reset_edges > RESET_SETTLE_EDGES) begin
      if (m_axi_arvalid || m_axi_rready || m_axis_tvalid)
        fail($sformatf("core port active in reset: ARVALID=%0b RREADY=%0b TVALID=%0b",
                       m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    end
    if (core_run_edges > 8 && !m_axi_rready)
      fail("RREADY low with rst_n released");
  end

  always @(posedge s_axil_aclk) begin
    lite_reset_edges = s_axil_aresetn ? 0 : lite_reset_edges + 1;
    if (lite_reset_edges > RESET_SETTLE_EDGES) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq)
        fail("AXI4-Lite port active or irq high in reset");
    end
  end

  // AXI4-Lite handshakes as the slave sees them at the clock edge
  int lite_aw_count = 0;
  int lite_w_count = 0;
  int lite_b_count = 0;
  int lite_ar_count = 0;
  int lite_r_count = 0;
  logic [1:0] lite_b_response;
  logic [31:0] lite_r_data;
  logic [1:0] lite_r_response;

  always @(posedge s_axil_aclk) begin
    if (s_axil_awvalid && s_axil_awready)
      lite_aw_count++;
    if (s_axil_wvalid && s_axil_wready)
      lite_w_count++;
    if (s_axil_bvalid && s_axil_bready) begin
      lite_b_count++;
      lite_b_response = s_axil_bresp;
    end
    if (s_axil_arvalid && s_axil_arready)
      lite_ar_count++;
    if (s_axil_rvalid && s_axil_rready) begin
      lite_r_count++;
      lite_r_data = s_axil_rdata;
      lite_r_response = s_axil_rresp;
    end
  end

  // AXI4-Lite master
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response);
    int address_count;
    int data_count;
    int response_count;
    address_count = lite_aw_count;
    data_count = lite_w_count;
    response_count = lite_b_count;
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    fork
      begin
        wait (lite_aw_count > address_count);
        s_axil_awvalid <= 1'b0;
      end
      begin
        wait (lite_w_count > data_count);
        s_axil_wvalid <= 1'b0;
      end
    join
    wait (lite_b_count > response_count);
    response = lite_b_response;
    s_axil_bready <= 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    int address_count;
    int data_count;
    address_count = lite_ar_count;
    data_count = lite_r_count;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    wait (lite_ar_count > address_count);
    s_axil_arvalid <= 1'b0;
    wait (lite_r_count > data_count);
    data = lite_r_data;
    response = lite_r_response;
    s_axil_rready <= 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    lite_write(address, data, 4'hF, response);
    check(response == 2'b00, $sformatf("write to 0x%02h answered %0d", address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    lite_read(address, data, response);
    check(response == 2'b00, $sformatf("read of 0x%02h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address,
                                      data, expected));
  endtask

  // Tile programming
  task automatic program_tile(const ref tile_t tile);
    write_register(REG_FILL, tile.fill);
    write_register(REG_TILE_SIZE, {16'h0, 8'(tile.height), 8'(tile.width)});
    write_register(REG_FRAME_BASE, 32'(tile.frame_base));
    write_register(REG_FRAME_STRIDE, 32'(tile.frame_stride));
    write_register(REG_FRAME_ROWS, tile.frame_rows);
    write_register(REG_DEM_BASE, 32'(tile.dem_base));
    write_register(REG_DEM_STRIDE, 32'(tile.dem_stride));
    for (int k = 0; k < 12; k++)
      write_register(REG_POSE0 + 8'(4 * k), 32'(tile.pose[k]) & 32'hFFFFFF);
  endtask

  // Queue the expected stream and request the tile
  task automatic start_tile(const ref tile_t tile, output tile_summary_t summary);
    beat_t beats [$];
    expected_beats(tile, memory, beats, summary);
    u_sink.expect_tile(tile, beats);
    allowed.push_back(tile);
    allow_rows(tile);
    $display("[%0t] %s: tile %s, %0d beats, %0d sampled, %0d filled, %0d invalid posts",
             $time, run_name, tile_text(tile), summary.beats, summary.sampled, summary.filled,
             summary.invalid_posts);
    write_register(REG_CTRL, 32'h1);
  endtask

  task automatic wait_idle(input longint limit_cycles);
    logic [31:0] status;
    longint start;
    start = clk_cycle;
    forever begin
      read_register(REG_STATUS, status);
      if (!status[STATUS_BUSY] && !status[STATUS_PENDING])
        break;
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("tile still busy after %0d cycles, STATUS 0x%02h", limit_cycles, status));
        break;
      end
      repeat (16) @(posedge clk);
    end
  endtask

  // Error beats and RLAST faults the slave had sent when RERR was last cleared
  int fault_mark = 0;

  // RERR follows every error beat and wrong RLAST on the bus, whether or not a pixel uses the data
  task automatic check_rerr(input logic [31:0] status, input bit bad_data_used);
    int faults;
    faults = u_memory.read_faults() - fault_mark;
    check(status[STATUS_RERR] == (faults > 0),
          $sformatf("RERR is %0b after %0d error beats and wrong RLASTs on the bus since it was cleared",
                    status[STATUS_RERR], faults));
    check(!bad_data_used || faults > 0, "the model has pixels or posts with errors, but no error beat was sent");
  endtask

  task automatic clear_rerr();
    write_register(REG_STATUS, 32'h0000_0008);
    fault_mark = u_memory.read_faults();
  endtask

  // Wait for the stream to drain, then check DONE and RERR and clear them
  task automatic finish_tile(input longint limit_cycles, input bit bad_data_used);
    logic [31:0] status;
    wait_idle(limit_cycles);
    check(u_sink.expected.size() == 0,
          $sformatf("%0d expected beats never arrived", u_sink.expected.size()));
    read_register(REG_STATUS, status);
    check(status[STATUS_DONE], $sformatf("DONE not set at the end of the tile, STATUS 0x%02h", status));
    check_rerr(status, bad_data_used);
    write_register(REG_STATUS, 32'h0000_000C);
    fault_mark = u_memory.read_faults();
  endtask

  // Rows that fit the 16 slots together are each fetched at most once
  task automatic check_row_reuse(const ref tile_t tile, input int first_fill);
    bit rows [];
    int low;
    int high;
    int count [longint];
    cell_rows(tile, rows, low, high);
    if (high - low >= 16)
      return;
    for (int k = first_fill; k < u_memory.fill_addresses.size(); k++) begin
      longint address;
      address = u_memory.fill_addresses[k];
      count[address] = count.exists(address) ? count[address] + 1 : 1;
      if (count[address] == 2)
        fail($sformatf("row burst at 0x%0h fetched twice in a tile of rows %0d to %0d", address,
                       low, high));
    end
  endtask

  task automatic run_tile(const ref tile_t tile, input longint limit_cycles);
    tile_summary_t summary;
    int first_fill;
    program_tile(tile);
    first_fill = u_memory.fill_addresses.size();
    start_tile(tile, summary);
    finish_tile(limit_cycles, summary.bad_data_used);
    check_row_reuse(tile, first_fill);
  endtask

  // JTAG driver: TMS and TDI change on the falling edge, TDO is read on the rising edge
  bit tdo_en_seen;

  task automatic jtag_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tdo_en_seen = tdo_en;
  endtask

  task automatic jtag_reset();
    bit unused;
    repeat (5) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle through Update
  task automatic jtag_shift(input bit instruction, input int length, input logic [127:0] data_in,
                            output logic [127:0] data_out);
    bit bit_out;
    jtag_clock(1'b1, 1'b0, bit_out);
    if (instruction)
      jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      jtag_clock(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
      check(tdo_en_seen, $sformatf("TDO_EN low in shift bit %0d", k));
    end
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    check(!tdo_en, "TDO_EN high in Run-Test/Idle");
  endtask

  task automatic jtag_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] data_out;
    jtag_shift(1'b1, 4, 128'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic jtag_data(input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    logic [127:0] wide;
    jtag_shift(1'b0, length, 128'(data_in), wide);
    data_out = wide[63:0];
  endtask

  // Length of a data register, from a marker pushed through zeros
  task automatic jtag_length(input logic [3:0] code, output int length);
    logic [3:0] captured;
    logic [127:0] data_out;
    jtag_instruction(code, captured);
    jtag_shift(1'b0, 128, 128'h1 << 64, data_out);
    length = -1;
    for (int k = 64; k < 128; k++)
      if (data_out[k] && length < 0)
        length = k - 64;
  endtask

  // Scan with a stop in Pause after bit split, from Run-Test/Idle to Run-Test/Idle
  task automatic jtag_shift_paused(input bit instruction, input int length, input int split,
                                   input logic [63:0] data_in, output logic [63:0] data_out);
    bit bit_out;
    jtag_clock(1'b1, 1'b0, bit_out);
    if (instruction)
      jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      jtag_clock(k == split - 1 || k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
      check(tdo_en_seen, $sformatf("TDO_EN low in paused shift bit %0d", k));

      // Exit1, Pause, Exit2 and back to Shift
      if (k == split - 1) begin
        jtag_clock(1'b0, 1'b0, bit_out);
        jtag_clock(1'b0, 1'b0, bit_out);
        check(!tdo_en_seen, "TDO_EN high in Pause");
        jtag_clock(1'b0, 1'b0, bit_out);
        jtag_clock(1'b1, 1'b0, bit_out);
        jtag_clock(1'b0, 1'b0, bit_out);
        check(!tdo_en_seen, "TDO_EN high in Exit2");
      end
    end

    // Exit1, Pause, Exit2 and Update
    jtag_clock(1'b0, 1'b0, bit_out);
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    check(!tdo_en, "TDO_EN high in Run-Test/Idle after a paused scan");
  endtask

  // Scan that leaves Capture for Exit1 and shifts nothing
  task automatic jtag_empty_scan(input bit instruction);
    bit unused;
    jtag_clock(1'b1, 1'b0, unused);
    if (instruction)
      jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic measure_lanes();
    jtag_reset();
    jtag_length(IR_MBIST_STATUS, status_length);
    design_lanes = (status_length - 4) / 4;
    $display("[%0t] %s: MBIST_STATUS is %0d bits, so the design has %0d lanes", $time, run_name,
             status_length, design_lanes);
    check(status_length == 12 || status_length == 16,
          $sformatf("MBIST_STATUS length %0d", status_length));
    check(design_lanes == LANES, $sformatf("design has %0d lanes, bench built for %0d",
                                           design_lanes, LANES));
  endtask

  // Monitor counts at the last request, to compare with after the run
  int monitor_complete_before;
  int monitor_idle_before;
  int monitor_early_before;
  int monitor_unjudged_before;

  // Tell the port monitors which macros the next run selects
  task automatic monitor_select(input logic [13:0] select);
    selected = 32'(select);
    selection_known = 1'b1;
    monitor_complete_before = passes_complete;
    monitor_idle_before = windows_idle;
    monitor_early_before = passes_ended_early;
    monitor_unjudged_before = windows_not_judged;
  endtask

  // Every macro must have had the given number of windows since the request, each seen complete
  // where selected and without an access elsewhere
  task automatic monitor_runs(input int runs, input string name);
    int macros;
    int chosen;
    int complete;
    int idle;
    int early;
    int unjudged;
    macros = status_length - 2;
    chosen = $countones(selected[13:0] & 14'((1 << macros) - 1));
    complete = passes_complete - monitor_complete_before;
    idle = windows_idle - monitor_idle_before;
    early = passes_ended_early - monitor_early_before;
    unjudged = windows_not_judged - monitor_unjudged_before;
    check(complete == runs * chosen && idle == runs * (macros - chosen) && early == 0 && unjudged == 0,
          $sformatf("%s: port monitors saw %0d complete passes, %0d idle, %0d ended early, %0d not judged, expected %0d and %0d",
                    name, complete, idle, early, unjudged, runs * chosen, runs * (macros - chosen)));
  endtask

  // Memory BIST through the TAP
  task automatic bist_request(input logic [13:0] select, input bit inject, input bit start);
    logic [3:0] captured;
    logic [63:0] data_out;
    if (start)
      monitor_select(select);
    jtag_instruction(IR_MBIST_CTRL, captured);
    jtag_data(status_length, {select, inject, start}, data_out);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    jtag_instruction(IR_MBIST_STATUS, captured);
    jtag_data(status_length, 64'h0, data_out);
    status = data_out[15:0];
  endtask

  // Wait until a run is accepted and done, then compare the fail bits
  task automatic bist_finish(input logic [13:0] expected_fail, input longint limit_cycles,
                             input string name);
    logic [15:0] status;
    longint start;
    bit accepted;
    int macros;
    logic [13:0] mask;
    macros = status_length - 2;
    mask = 14'((1 << macros) - 1);
    start = clk_cycle;
    accepted = 1'b0;
    forever begin
      bist_status(status);
      if (status[0] || !status[1])
        accepted = 1'b1;
      if (accepted && status[1] && !status[0])
        break;
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: BIST not done after %0d cycles, MBIST_STATUS 0x%04h", name,
                       limit_cycles, status));
        return;
      end
    end
    check((status[15:2] & mask) == (expected_fail & mask),
          $sformatf("%s: BIST fail bits 0x%04h, expected 0x%04h", name, status[15:2] & mask,
                    expected_fail & mask));
    $display("[%0t] %s: %s done after %0d cycles, fail bits 0x%04h", $time, run_name, name,
             clk_cycle - start, status[15:2] & mask);
  endtask

  task automatic bist_run(input logic [13:0] select, input bit inject, input string name);
    bist_request(select, inject, 1'b1);
    bist_finish(inject ? select : 14'h0, 400000, name);
    monitor_runs(1, name);
    bist_request(select, inject, 1'b0);
  endtask

  // Reset pulses of the minimum lengths
  task automatic pulse_core_reset();
    @(posedge clk);
    #(1);
    rst_n = 1'b0;
    void'(u_sink.flush());
    repeat (16) @(posedge clk);
    #(1);
    rst_n = 1'b1;
  endtask

  // Drive every channel while in reset, which no transfer may take
  task automatic pulse_lite_reset();
    @(posedge s_axil_aclk);
    #(1);
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = REG_FILL;
    s_axil_araddr = REG_ID;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (8) @(posedge s_axil_aclk);
    #(1);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_aresetn = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    #(3.1);
    trst_n = 1'b0;
    #(50);
    trst_n = 1'b1;
  endtask

  // Scenes
  function automatic tile_t workload_tile();
    tile_t tile;
    tile = new_tile();
    tile.fill = 8'h11;
    tile.width = 32;
    tile.height = 8;
    tile.frame_base = 32'h0;
    tile.frame_stride = 1024;
    tile.frame_rows = 96;
    tile.dem_base = 32'h180000;
    tile.dem_stride = 80;
    nadir_pose(tile, 8, 8, 200 * 8192, 10 * 8192, 330, 48);
    return tile;
  endfunction

  function automatic tile_t oblique_tile(int width, int height, int salt);
    tile_t tile;
    tile = new_tile();
    tile.fill = 8'h77;
    tile.width = width;
    tile.height = height;
    tile.frame_base = 32'h0;
    tile.frame_stride = 1024;
    tile.frame_rows = 300;
    tile.dem_base = 32'h180000 + 32'h1000 * salt;
    tile.dem_stride = ((2 * (width + 1) + 15) / 16) * 16;
    oblique_pose(tile, 100 + 20 * salt, 20, 900, 48);
    return tile;
  endfunction

  // Peak workload
  task automatic test_workload();
    tile_t tile;
    logic [31:0] busy;
    logic [31:0] stall;
    logic [31:0] fills;
    logic [31:0] beats;
    int bursts_before;
    tile = workload_tile();
    make_frame(tile.frame_base, tile.frame_stride, tile.frame_rows, 3);
    make_terrain(tile, 40, 15, 5);
    u_memory.latency = 10;
    u_memory.latency_spread = 6;
    bursts_before = u_memory.fill_bursts;
    run_tile(tile, 200000);
    read_register(REG_PERF_BUSY, busy);
    read_register(REG_PERF_STALL, stall);
    read_register(REG_PERF_FILLS, fills);
    read_register(REG_PERF_BEATS, beats);
    check(beats == 8 * tile.width * tile.height,
          $sformatf("PERF_BEATS %0d, expected %0d", beats, 8 * tile.width * tile.height));
    check(4 * fills == u_memory.fill_bursts - bursts_before,
          $sformatf("PERF_FILLS %0d against %0d row bursts", fills,
                    u_memory.fill_bursts - bursts_before));
    check(stall >= 64 * fills && stall < busy,
          $sformatf("PERF_STALL %0d with %0d rows written in %0d busy cycles", stall, fills, busy));
    $display("[%0t] %s: busy %0d cycles, stall %0d, rows fetched %0d, beats %0d, %0.3f pixels a lane a busy cycle",
             $time, run_name, busy, stall, fills, beats,
             real'(8 * beats) / real'(design_lanes * busy));
    check(u_sink.tiles_seen == 1, "workload tile not seen");
    $display("FIGURE cycles %0d", busy);
    if (fills > 0)
      $display("FIGURE stall_cycles_per_row %0.1f", real'(stall) / real'(fills));
    else
      fail("workload fetched no frame row");
  endtask

  // Pixels a lane a cycle from the last row beat to TLAST
  task automatic measure_resident(const ref tile_t tile, output real rate);
    longint from_cycle;
    int first;
    longint first_cycle;
    int count;
    u_sink.beat_cycles.delete();
    run_tile(tile, 100000);
    from_cycle = u_memory.last_fill_beat_cycle + 4;
    first = -1;
    foreach (u_sink.beat_cycles[k])
      if (first < 0 && u_sink.beat_cycles[k] > from_cycle)
        first = k;
    if (first < 0 || u_sink.tlast_cycle <= u_sink.beat_cycles[first] + 16) begin
      fail("no resident window after the last row fill");
      rate = 0.0;
      return;
    end
    first_cycle = u_sink.beat_cycles[first];
    count = u_sink.beat_cycles.size() - 1 - first;
    rate = real'(8 * count) / real'(design_lanes * (u_sink.tlast_cycle - first_cycle));
    $display("[%0t] %s: %0d beats in %0d cycles after the last fill, %0.4f pixels a lane a cycle",
             $time, run_name, count, u_sink.tlast_cycle - first_cycle, rate);
  endtask

  task automatic test_resident();
    tile_t tile;
    real wide;
    real narrow;
    measure_lanes();
    make_frame(0, 1024, 64, 7);
    tile = new_tile();
    tile.width = 32;
    tile.height = 1;
    tile.frame_rows = 64;
    tile.dem_base = 32'h180000;
    tile.dem_stride = 80;
    nadir_pose(tile, 8, 8, 300 * 8192, 20 * 8192, 400, 24);
    make_terrain(tile, 20, 4, 9);
    measure_resident(tile, wide);

    // One cell wide, with the map turned so that every cell reads the same rows
    tile.width = 1;
    tile.height = 32;
    tile.dem_base = 32'h190000;
    tile.dem_stride = 16;
    rotated_pose(tile, 100, 20);
    make_terrain(tile, 20, 4, 11);
    measure_resident(tile, narrow);
    $display("FIGURE resident_px_per_lane_cycle %0.4f", wide < narrow ? wide : narrow);

    // Hold the stream in a first cell that needs no row. The loader then has the time to
    // prefetch the whole range of the second cell, first row to last, also the rows at its
    // top and bottom corners that no pixel reads.
    begin
      post_t posts [];
      tile_summary_t summary;
      cell_t second;
      int first_fill;
      int rows [$];
      longint quiet_from;
      tile = new_tile();
      tile.width = 2;
      tile.height = 1;
      tile.frame_rows = 64;
      tile.dem_base = 32'h1A0000;
      tile.dem_stride = 16;
      tile.pose = '{8 * 8192, 0, 0, -69632, -8 * 8192, -2 * 8192, 0, 184320, 0, 0, 0, 8192};
      flat_terrain(tile);
      summary = '{default: 0};
      project_tile(tile, memory, posts, summary);
      second = make_cell(tile, posts, 1, 0);
      program_tile(tile);
      first_fill = u_memory.fill_addresses.size();
      u_sink.ready_percent = 0;
      start_tile(tile, summary);

      // Wait until the read port has been quiet for a while
      quiet_from = clk_cycle;
      while (u_memory.cycle - u_memory.last_activity_cycle < 400
             || u_memory.fill_addresses.size() == first_fill) begin
        repeat (50) @(posedge clk);
        if (clk_cycle - quiet_from > 20000)
          break;
      end
      for (int k = first_fill; k < u_memory.fill_addresses.size(); k++)
        if (u_memory.fill_addresses[k] % 1024 == 0)
          rows.push_back(int'(u_memory.fill_addresses[k] / 1024));
      $display("[%0t] %s: stream held in the first cell, %0d rows fetched from row %0d for a second cell of rows %0d to %0d",
               $time, run_name, rows.size(), rows.size() > 0 ? rows[0] : -1, second.row_first,
               second.row_last);
      check(rows.size() == second.row_last - second.row_first + 1,
            $sformatf("%0d rows prefetched for a cell of rows %0d to %0d", rows.size(), second.row_first,
                      second.row_last));
      foreach (rows[k])
        check(rows[k] == second.row_first + k,
              $sformatf("prefetch %0d fetched row %0d, expected %0d", k, rows[k], second.row_first + k));
      u_sink.ready_percent = 100;
      finish_tile(100000, 1'b0);
      check(u_memory.fill_addresses.size() == first_fill + 4 * rows.size(),
            "rows fetched after the stream was released, although the next cell was prefetched");
    end
  endtask

  // Rows inside some cell's range that no pixel's neighbourhood reads
  function automatic void unread_rows(const ref tile_t tile, ref int rows [$]);
    post_t posts [];
    bit clean [];
    bit ranged [];
    bit read [];
    tile_summary_t summary;
    int low;
    int high;
    cell_rows(tile, ranged, low, high);
    summary = '{default: 0};
    project_tile(tile, memory, posts, summary);
    clean = new[tile.frame_rows];
    read = new[tile.frame_rows];
    for (int j = 0; j < tile.height; j++)
      for (int i = 0; i < tile.width; i++) begin
        cell_t record;
        record = make_cell(tile, posts, i, j);
        for (int p = 0; p < 64; p++) begin
          pixel_t pixel;
          pixel = sample_pixel(tile, memory, record, clean, p % 8, p / 8);
          if (pixel.sampled) begin
            read[pixel.row] = 1'b1;
            read[pixel.row + 1] = 1'b1;
          end
        end
      end
    rows.delete();
    foreach (ranged[row])
      if (ranged[row] && !read[row])
        rows.push_back(row);
  endfunction

  // Tallest cell in rows and widest row spread within one lane group
  int tallest = 0;
  int widest_group = 0;

  task automatic report_steepness(const ref tile_t tile);
    post_t posts [];
    bit row_errors [];
    tile_summary_t summary;
    int cells_over;
    summary = '{default: 0};
    project_tile(tile, memory, posts, summary);
    mark_row_errors(tile, memory, row_errors);
    cells_over = 0;
    for (int j = 0; j < tile.height; j++)
      for (int i = 0; i < tile.width; i++) begin
        cell_t record;
        record = make_cell(tile, posts, i, j);
        if (record.row_last - record.row_first + 1 > 16)
          cells_over++;
        if (record.row_last - record.row_first + 1 > tallest)
          tallest = record.row_last - record.row_first + 1;
        for (int k = 0; k + design_lanes <= 64; k += design_lanes) begin
          int low;
          int high;
          low = 1 << 20;
          high = -(1 << 20);
          for (int lane = 0; lane < design_lanes; lane++) begin
            pixel_t pixel;
            pixel = sample_pixel(tile, memory, record, row_errors, (k + lane) % 8, (k + lane) / 8);
            if (pixel.sampled) begin
              if (pixel.row < low) low = pixel.row;
              if (pixel.row > high) high = pixel.row;
            end
          end
          if (high - low > widest_group)
            widest_group = high - low;
        end
      end
    $display("[%0t] %s: %0d cells need more than 16 rows, tallest %0d, widest group %0d rows apart",
             $time, run_name, cells_over, tallest, widest_group);
  endtask

  // Steep slopes with cells taller than the cache and slot collisions inside a group
  task automatic test_steep();
    tile_t tile;
    make_frame(0, 1024, 640, 13);
    tile = new_tile();
    tile.fill = 8'h3C;
    tile.frame_rows = 640;
    tile.dem_base = 32'h180000;
    tile.dem_stride = 16;
    // Heights alternate by 128 without perspective, so neighbouring pixels lie exactly
    // 16 rows apart and the two lanes of a group need one slot
    tile.width = 1;
    tile.height = 1;
    tile.pose = '{8 * 8192, 0, -100, 300 * 8192, 0, 8 * 8192, -8192, 300 * 8192, 0, 0, 0, 8192};
    for (int j = 0; j <= tile.height; j++)
      for (int i = 0; i <= tile.width; i++)
        memory.write_height(post_address(tile, i, j), (i + j) % 2 ? 64 : -64);
    report_steepness(tile);
    run_tile(tile, 400000);

    tile.width = 3;
    tile.height = 1;
    tile.dem_base = 32'h181000;
    tile.pose = '{8 * 8192, 0, -3000, 300 * 8192, 0, 8 * 8192, -4096, 300 * 8192, 0, 0, -1, 8192};
    make_terrain(tile, 30, 40, 17);
    report_steepness(tile);
    run_tile(tile, 400000);
    check(tallest > 16 && widest_group >= 16,
          $sformatf("steep scenes too gentle: %0d rows a cell, groups %0d rows apart", tallest, widest_group));
    test_held_first_cell();
    test_fill_decided();
    test_older_cell_held();
  endtask

  // Tile of W x H cells over frame rows near row, with post (i, j) at row + heights[j][i] / 16.
  // Map pixels step one frame column each, from the given column.
  function automatic tile_t row_scene(int width, int height, int row, int column, longint dem_base,
                                      const ref int heights [3][4]);
    tile_t tile;
    tile = new_tile();
    tile.fill = 8'hA6;
    tile.width = width;
    tile.height = height;
    tile.frame_rows = 640;
    tile.dem_base = dem_base;
    tile.dem_stride = 16;
    tile.pose = '{8 * 8192, 0, 0, column * 8192, 0, 0, 512, row * 8192, 0, 0, 0, 8192};
    for (int j = 0; j <= height; j++)
      for (int i = 0; i <= width; i++)
        memory.write_height(post_address(tile, i, j), heights[j][i]);
    return tile;
  endfunction

  // Index of the first row burst of a row at or after an index, or -1
  function automatic int find_fill(const ref tile_t tile, input int row, input int from);
    for (int k = from; k < u_memory.fill_addresses.size(); k++)
      if (u_memory.fill_addresses[k] == tile.frame_base + row * tile.frame_stride)
        return k;
    return -1;
  endfunction

  task automatic wait_read_quiet(input int quiet_cycles, input longint limit_cycles);
    longint from;
    from = clk_cycle;
    while (u_memory.cycle - u_memory.last_activity_cycle < quiet_cycles && clk_cycle - from < limit_cycles)
      repeat (50) @(posedge clk);
  endtask

  // Replay of the draft's first counterexample. Cell (0,0) reads row R, the stream is held in
  // cell (1,0) while cell (2,0) is prefetched up to row R + 16, and the first burst of that row
  // lands in row R's slot before cell (0,1) reads row R, which must then miss.
  task automatic test_fill_decided();
    localparam int R = 32;
    int heights [3][4] = '{'{4, 20, 24, 24}, '{4, 20, 24, 244}, '{4, 4, 4, 4}};
    tile_t tile;
    tile_summary_t summary;
    int first_fill;
    int first_beat;
    int decided;
    int refetch;
    longint reader_cycle;
    tile = row_scene(3, 2, R, 40, 32'h184000, heights);
    program_tile(tile);
    first_fill = u_memory.fill_addresses.size();
    first_beat = u_sink.beat_cycles.size();
    u_memory.hold_low = tile.frame_base + (R + 16) * tile.frame_stride;
    u_memory.hold_high = u_memory.hold_low + 1024;
    u_memory.hold_pass = 0;
    start_tile(tile, summary);

    // Hold the stream once cell (0,0) has left, and wait for the fill of row R + 16
    wait (u_sink.beat_cycles.size() >= first_beat + 8);
    u_sink.ready_percent = 0;
    decided = -1;
    for (int k = 0; k < 400 && decided < 0; k++) begin
      repeat (20) @(posedge clk);
      decided = find_fill(tile, R + 16, first_fill);
    end
    check(decided >= 0, $sformatf("row %0d never fetched while the stream was held", R + 16));
    $display("[%0t] %s: fill of row %0d into the slot of row %0d issued in cycle %0d", $time, run_name,
             R + 16, R, decided >= 0 ? u_memory.fill_cycles[decided] : -1);

    // Let the first burst of row R + 16 land, then release the stream
    u_memory.hold_pass = 1;
    wait (u_memory.hold_pass == 0);
    repeat (40) @(posedge clk);
    u_sink.ready_percent = 100;
    repeat (400) @(posedge clk);
    u_memory.hold_high = 0;
    finish_tile(100000, 1'b0);

    // Cell (0,1) is the fourth cell, so its first beat is beat 24
    refetch = decided >= 0 ? find_fill(tile, R, decided + 1) : -1;
    reader_cycle = u_sink.beat_cycles[first_beat + 24];
    $display("[%0t] %s: row %0d fetched again in cycle %0d, first beat of cell (0,1) in cycle %0d", $time,
             run_name, R, refetch >= 0 ? u_memory.fill_cycles[refetch] : -1, reader_cycle);
    check(refetch >= 0 && u_memory.fill_cycles[refetch] < reader_cycle,
          $sformatf("row %0d not fetched again before cell (0,1) read it, so its old tag still hit", R));
  endtask

  // Replay of the draft's second counterexample. A group of cell (2,0) that reads row R waits
  // behind the held stream while the walker is on cell (0,1) and the next cell (1,1) reaches
  // row R + 16, which shares row R's slot.
  task automatic test_older_cell_held();
    localparam int R = 32;
    int heights [3][4] = '{'{20, 20, 4, 4}, '{20, 20, 20, 4}, '{20, 20, 244, 20}};
    tile_t tile;
    tile_summary_t summary;
    int first_fill;
    int first_beat;
    int held_fill;
    int row_fetches;
    longint held_from;
    longint held_until;
    tile = row_scene(3, 2, R, 100, 32'h185000, heights);
    program_tile(tile);
    first_fill = u_memory.fill_addresses.size();
    first_beat = u_sink.beat_cycles.size();
    start_tile(tile, summary);

    // Hold the stream after beat 19. At two and three lanes the lanes then stop in the last
    // groups of cell (2,0), just after the walker has taken cell (0,1). After beat 20 they
    // leave the cell at three lanes, and after beat 17 the walker has not yet moved on.
    wait (u_sink.beat_cycles.size() >= first_beat + 19);
    u_sink.ready_percent = 0;
    held_from = u_memory.cycle;
    held_fill = u_memory.fill_addresses.size();
    wait_read_quiet(400, 20000);
    held_until = u_memory.cycle;
    $display("[%0t] %s: stream held for %0d cycles in cell (2,0), %0d row bursts issued meanwhile", $time,
             run_name, held_until - held_from, u_memory.fill_addresses.size() - held_fill);
    for (int k = held_fill; k < u_memory.fill_addresses.size(); k++) begin
      longint row;
      if ((u_memory.fill_addresses[k] - tile.frame_base) % tile.frame_stride != 0)
        continue;
      row = (u_memory.fill_addresses[k] - tile.frame_base) / tile.frame_stride;
      check(((row - R) % 16 + 16) % 16 > 2 || (row >= R && row <= R + 2),
            $sformatf("row %0d fetched into a slot of the held cell's rows %0d to %0d", row, R, R + 2));
    end
    u_sink.ready_percent = 100;
    finish_tile(100000, 1'b0);

    // Cell (0,1) is the fourth cell, so its first beat is beat 24
    row_fetches = 0;
    for (int k = first_fill; k < u_memory.fill_addresses.size(); k++)
      if (u_memory.fill_addresses[k] == tile.frame_base + R * tile.frame_stride
          && u_memory.fill_cycles[k] < u_sink.beat_cycles[first_beat + 24])
        row_fetches++;
    check(row_fetches == 1, $sformatf("row %0d fetched %0d times before cell (2,0) had left", R, row_fetches));
  endtask

  // Hold the stream in the first cell of a tile while the loader prefetches a second cell
  // that slopes steeply away from it. Prefetch must leave every slot that holds a row of the
  // held cell, also a row that the second cell's range leaves out, whatever ranges the tile
  // before left behind.
  task automatic test_held_first_cell();
    tile_t tile;
    post_t posts [];
    tile_summary_t summary;
    cell_t first;
    cell_t second;
    int slot_row [16];
    int first_fill;
    int held_rows [$];
    longint quiet_from;

    // Run a tile whose only cell needs rows 0 and 1
    tile = new_tile();
    tile.width = 1;
    tile.height = 1;
    tile.frame_rows = 64;
    tile.dem_base = 32'h182000;
    tile.pose = '{8 * 8192, 0, 0, 100 * 8192, 0, 4096, 0, 2048, 0, 0, 0, 8192};
    flat_terrain(tile);
    run_tile(tile, 100000);

    // First cell on rows 0 to 5, second cell from row 4 down to row 19
    tile.width = 2;
    tile.dem_base = 32'h183000;
    tile.pose = '{8 * 8192, 8 * 8192, 0, 100 * 8192, 4 * 8192, 0, 128, 2048, 0, 0, 0, 8192};
    flat_terrain(tile);
    memory.write_height(post_address(tile, 2, 0), 640);
    memory.write_height(post_address(tile, 2, 1), 640);
    summary = '{default: 0};
    project_tile(tile, memory, posts, summary);
    first = make_cell(tile, posts, 0, 0);
    second = make_cell(tile, posts, 1, 0);

    // Slow the read port, so that the lanes reach the first cell's rows between row fills,
    // then hold the stream and wait until the port has been quiet for a while
    u_memory.latency = 80;
    program_tile(tile);
    first_fill = u_memory.fill_addresses.size();
    u_sink.ready_percent = 0;
    start_tile(tile, summary);
    quiet_from = clk_cycle;
    while (u_memory.cycle - u_memory.last_activity_cycle < 400
           || u_memory.fill_addresses.size() == first_fill) begin
      repeat (50) @(posedge clk);
      if (clk_cycle - quiet_from > 20000)
        break;
    end
    for (int k = first_fill; k < u_memory.fill_addresses.size(); k++)
      if (u_memory.fill_addresses[k] % 1024 == 0)
        held_rows.push_back(int'(u_memory.fill_addresses[k] / 1024));
    $display("[%0t] %s: stream held in a first cell of rows %0d to %0d, %0d rows fetched for it and a second cell of rows %0d to %0d",
             $time, run_name, first.row_first, first.row_last, held_rows.size(), second.row_first,
             second.row_last);

    // Check that no row went into a slot given to a row of the held cell
    foreach (slot_row[s])
      slot_row[s] = -1;
    foreach (held_rows[k]) begin
      int row;
      int slot;
      row = held_rows[k];
      slot = row % 16;
      check(slot_row[slot] < first.row_first || slot_row[slot] > first.row_last || slot_row[slot] == row,
            $sformatf("row %0d fetched into slot %0d over row %0d of the held first cell", row, slot,
                      slot_row[slot]));
      slot_row[slot] = row;
    end

    u_sink.ready_percent = 100;
    finish_tile(100000, 1'b0);
    u_memory.latency = 10;
  endtask

  // Frame and tile edges, invalid posts, narrow tiles and awkward DEM addresses
  task automatic test_edges();
    tile_t tile;
    make_frame(32'h100000, 1024, 40, 19);
    tile = new_tile();
    tile.fill = 8'hE7;
    tile.width = 34;
    tile.height = 2;
    tile.frame_base = 32'h100000;
    tile.frame_rows = 40;
    tile.dem_base = 32'h1FE0;
    tile.dem_stride = 4096;

    // Samples at u = -0.5 and 1023.5, v = rows - 1.5 and rows - 0.5
    nadir_pose(tile, 64, 8, -528384, 249856, 0, 0);
    flat_terrain(tile);
    memory.write_height(post_address(tile, 5, 1), 9000);
    run_tile(tile, 100000);

    // Samples at u = 1022.9
    nadir_pose(tile, 64, 8, -533299, 249856, 0, 0);
    run_tile(tile, 100000);

    // Two frame rows give one row of neighbourhoods, and one row gives none
    tile.width = 4;
    tile.height = 1;
    tile.frame_rows = 2;
    nadir_pose(tile, 8, 8, 100 * 8192, -4 * 8192, 0, 0);
    flat_terrain(tile);
    run_tile(tile, 100000);
    tile.frame_rows = 1;
    run_tile(tile, 100000);

    // Narrow tiles over rough terrain
    make_frame(0, 1024, 300, 21);
    tile = oblique_tile(1, 3, 1);
    make_terrain(tile, 60, 20, 23);
    run_tile(tile, 100000);
    tile = oblique_tile(2, 3, 2);
    make_terrain(tile, 60, 20, 25);
    run_tile(tile, 100000);

    // Posts at the limits of the quotient range, with the cell partly in the frame.
    // NE lands on u = 2048 and -2048 (invalid), one step inside (valid), and at 2560,
    // which would wrap to an in-frame value if it were kept.
    begin
      longint limits [5][2] = '{'{4096000, 4292608}, '{4096000, 4292607}, '{0, -8388608},
                                '{0, -8388607}, '{4096000, 6389760}};
      make_frame(32'h100000, 1024, 40, 63);
      tile = new_tile();
      tile.fill = 8'hC3;
      tile.width = 1;
      tile.height = 1;
      tile.frame_base = 32'h100000;
      tile.frame_rows = 40;
      tile.dem_base = 32'h1C0000;
      tile.dem_stride = 16;
      flat_terrain(tile);
      foreach (limits[k]) begin
        tile.pose = '{limits[k][1], 0, 0, limits[k][0], 0, 8 * 4096, 0, 10 * 4096, 0, 0, 0, 4096};
        run_tile(tile, 100000);
      end
    end

    // DEM that ends at the end of the bench memory
    tile = oblique_tile(1, 1, 3);
    tile.dem_stride = 16;
    tile.dem_base = MEMORY_BYTES - 32;
    make_terrain(tile, 60, 20, 27);
    run_tile(tile, 100000);
  endtask

  task automatic test_backpressure();
    tile_t tile;
    make_frame(0, 1024, 300, 29);
    tile = oblique_tile(12, 4, 1);
    make_terrain(tile, 50, 25, 31);
    u_sink.ready_percent = 45;
    u_memory.gap_percent = 20;
    u_memory.arready_percent = 60;
    u_memory.latency_spread = 20;
    run_tile(tile, 300000);
    u_sink.ready_percent = 85;
    tile = workload_tile();
    tile.width = 8;
    tile.height = 3;
    make_frame(tile.frame_base, tile.frame_stride, tile.frame_rows, 33);
    make_terrain(tile, 40, 15, 35);
    run_tile(tile, 300000);
  endtask

  // Register file, shadowing, PENDING and zero-size tiles
  task automatic test_shadow();
    tile_t first;
    tile_t second;
    tile_t third;
    tile_summary_t summary;
    logic [31:0] data;
    logic [1:0] response;
    bit write_done;
    logic [7:0] unmapped [7] = '{8'h2C, 8'h30, 8'h3C, 8'h70, 8'h7C, 8'h90, 8'hFC};
    int base;

    // Identity and field widths
    expect_register(REG_ID, 32'h45520001);
    write_register(REG_FRAME_BASE, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_BASE, 32'hFFFF_FF00);
    write_register(REG_FRAME_STRIDE, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_STRIDE, 32'h000F_FF00);
    write_register(REG_FRAME_ROWS, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_ROWS, 32'h0000_0FFF);
    write_register(REG_DEM_BASE, 32'hFFFF_FFFF);
    expect_register(REG_DEM_BASE, 32'hFFFF_FFF0);
    write_register(REG_DEM_STRIDE, 32'hFFFF_FFFF);
    expect_register(REG_DEM_STRIDE, 32'h0000_FFF0);
    write_register(REG_TILE_SIZE, 32'hFFFF_FFFF);
    expect_register(REG_TILE_SIZE, 32'h0000_FFFF);
    write_register(REG_FILL, 32'hFFFF_FFFF);
    expect_register(REG_FILL, 32'h0000_00FF);
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_000C);
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_POSE0 + 8'd4, 32'h0080_0000);
    expect_register(REG_POSE0 + 8'd4, 32'hFF80_0000);
    write_register(REG_POSE0 + 8'd4, 32'h0012_3456);
    lite_write(REG_POSE0 + 8'd4, 32'h00AB_CDEF, 4'b0010, response);
    expect_register(REG_POSE0 + 8'd4, 32'h0012_CD56);
    expect_register(REG_STATUS, 32'h0);

    // Unmapped addresses
    foreach (unmapped[k]) begin
      logic [7:0] address;
      address = unmapped[k];
      lite_write(address, 32'hFFFF_FFFF, 4'hF, response);
      check(response == 2'b10, $sformatf("write to unmapped 0x%02h answered %0d", address, response));
      lite_read(address, data, response);
      check(response == 2'b10, $sformatf("read of unmapped 0x%02h answered %0d", address, response));
    end
    expect_register(REG_FILL, 32'h0000_00FF);

    // Sweep every unlisted word address, reads and writes
    for (int offset = 0; offset < 256; offset += 4) begin
      logic [7:0] address;
      address = 8'(offset);
      if (address <= REG_DEM_STRIDE || (address >= REG_POSE0 && address <= REG_POSE0 + 8'h2C)
          || (address >= REG_PERF_BUSY && address <= REG_PERF_BEATS))
        continue;
      lite_read(address, data, response);
      check(response == 2'b10, $sformatf("read of unmapped 0x%02h answered %0d", address, response));
      check(data == 32'd0, $sformatf("read of unmapped 0x%02h gave data 0x%08h", address, data));
      lite_write(address, 32'h0000_0000, 4'hF, response);
      check(response == 2'b10, $sformatf("write to unmapped 0x%02h answered %0d", address, response));
    end
    expect_register(REG_FILL, 32'h0000_00FF);
    expect_register(REG_DEM_STRIDE, 32'h0000_FFF0);
    expect_register(REG_TILE_SIZE, 32'h0000_FFFF);

    // Mid-tile writes go to the next tile
    make_frame(0, 1024, 300, 37);
    first = oblique_tile(10, 3, 1);
    make_terrain(first, 50, 20, 39);
    second = oblique_tile(6, 2, 2);
    second.fill = 8'h99;
    make_terrain(second, 50, 20, 41);
    program_tile(first);
    base = u_sink.beats_seen;
    start_tile(first, summary);
    wait (u_sink.beats_seen >= base + 20);
    program_tile(second);
    finish_tile(200000, 1'b0);
    start_tile(second, summary);

    // Held write: START while busy sets PENDING, a shadowed write waits for the copy
    wait (u_sink.beats_seen >= base + 8 * 10 * 3 + 10);
    begin
      beat_t beats [$];
      tile_summary_t pending_summary;
      expected_beats(second, memory, beats, pending_summary);
      u_sink.expect_tile(second, beats);
    end
    write_register(REG_CTRL, 32'h1);
    read_register(REG_STATUS, data);
    check(data[STATUS_PENDING] && data[STATUS_BUSY],
          $sformatf("STATUS 0x%02h after START during a tile", data));
    write_register(REG_CTRL, 32'h1);
    third = second;
    third.fill = 8'h42;
    write_done = 1'b0;
    fork
      begin
        write_register(REG_FILL, third.fill);
        write_done = 1'b1;
      end
      begin
        int pending_reads;
        pending_reads = 0;
        forever begin
          read_register(REG_STATUS, data);
          if (!data[STATUS_PENDING])
            break;
          pending_reads++;
          check(!write_done, "shadowed write completed while PENDING");
        end
        check(pending_reads > 0, "PENDING cleared queued the held write could be seen");
      end
    join

    // The pending tile still has the old FILL, then one more start uses the new one
    finish_tile(200000, 1'b0);
    check(u_sink.tiles_seen == 3, $sformatf("%0d tiles seen, expected 3", u_sink.tiles_seen));
    start_tile(third, summary);
    finish_tile(200000, 1'b0);

    // Zero-size tiles send nothing and set DONE
    third.width = 0;
    program_tile(third);
    start_tile(third, summary);
    finish_tile(20000, 1'b0);
    third.width = 3;
    third.height = 0;
    program_tile(third);
    start_tile(third, summary);
    finish_tile(20000, 1'b0);

    // Interrupt on DONE, cleared by writing one
    third.height = 2;
    program_tile(third);
    write_register(REG_IRQ_ENABLE, 32'h4);
    start_tile(third, summary);
    wait_idle(20000);
    repeat (4) @(posedge s_axil_aclk);
    check(irq, "irq low with DONE set and enabled");
    write_register(REG_STATUS, 32'h4);
    repeat (2) @(posedge s_axil_aclk);
    check(!irq, "irq high after DONE was cleared");
    check(u_sink.tiles_seen == 5, $sformatf("%0d tiles seen, expected 5", u_sink.tiles_seen));
  endtask

  // AXI read errors on frame rows and on heights
  task automatic test_rerr();
    tile_t tile;
    tile_t strip;
    tile_summary_t summary;
    logic [31:0] status;
    tile = workload_tile();
    tile.width = 12;
    tile.height = 4;
    make_frame(tile.frame_base, tile.frame_stride, tile.frame_rows, 43);
    make_terrain(tile, 40, 15, 45);
    memory.add_error(tile.frame_base + 20 * tile.frame_stride + 512, tile.frame_base + 20 * tile.frame_stride + 513);
    memory.add_error(tile.dem_base + 2 * tile.dem_stride + 16, tile.dem_base + 2 * tile.dem_stride + 17);
    write_register(REG_IRQ_ENABLE, 32'h8);
    program_tile(tile);
    start_tile(tile, summary);
    check(summary.error_pixels > 0 && summary.height_error_posts > 0, "scene has no error pixels");
    wait_idle(200000);
    check(u_sink.expected.size() == 0, "beats missing after read errors");
    read_register(REG_STATUS, status);
    check(status[STATUS_DONE], $sformatf("STATUS 0x%02h after read errors", status));
    check_rerr(status, summary.bad_data_used);
    check(irq, "irq low with RERR set and enabled");
    $display("[%0t] %s: %0d error beats, %0d pixels took FILL for a bad row, %0d posts lost their heights",
             $time, run_name, u_memory.error_beats, summary.error_pixels, summary.height_error_posts);
    clear_rerr();
    repeat (2) @(posedge s_axil_aclk);
    check(!irq, "irq high after RERR was cleared");
    write_register(REG_STATUS, 32'h4);

    // A frame row error only, on the second bank word
    memory.clear_errors();
    memory.add_error(tile.frame_base + 30 * tile.frame_stride + 1008, tile.frame_base + 30 * tile.frame_stride + 1009);
    run_tile(tile, 200000);

    // Smaller tiles from here on, to save run time
    strip = tile;
    strip.width = 4;
    strip.height = 1;

    // An error beat in a row that a cell's range fetches but no pixel reads. The stream is
    // clean, and RERR must still be set.
    begin
      int rows [$];
      int row;
      int errors_before;
      memory.clear_errors();
      unread_rows(strip, rows);
      check(rows.size() > 0, "no fetched row of the tile is left unread");
      row = rows.size() > 0 ? rows[rows.size() - 1] : 0;
      memory.add_error(strip.frame_base + row * strip.frame_stride + 512, strip.frame_base + row * strip.frame_stride + 513);
      errors_before = u_memory.error_beats;
      $display("[%0t] %s: error beat in row %0d, which no pixel reads", $time, run_name, row);
      run_tile(strip, 100000);
      check(u_memory.error_beats > errors_before, $sformatf("row %0d was never fetched, so no error beat was sent", row));
    end

    // Wrong RLAST, early on a row fill and missing on a height burst. The beats are counted by
    // the burst length, so the stream is clean and RERR is set.
    begin
      post_t posts [];
      cell_t first;
      memory.clear_errors();
      summary = '{default: 0};
      project_tile(strip, memory, posts, summary);
      first = make_cell(strip, posts, 0, 0);
      u_memory.rlast_fault_address = strip.frame_base + first.row_first * strip.frame_stride;
      u_memory.rlast_fault_beat = 5;
      run_tile(strip, 50000);
      u_memory.rlast_fault_address = strip.dem_base;
      u_memory.rlast_fault_beat = 16;
      run_tile(strip, 50000);
      check(u_memory.rlast_faults == 2, $sformatf("%0d of 2 bursts with a wrong RLAST were sent", u_memory.rlast_faults));
    end

    // One bad row in every slot, each in a different beat of its row. Hold the stream
    // at times so that groups also meet the error check while they are held.
    memory.clear_errors();
    u_sink.ready_percent = 15;
    for (int slot = 0; slot < 16; slot++) begin
      longint row;
      row = 16 + slot + 16 * (slot % 2);
      memory.add_error(tile.frame_base + row * tile.frame_stride + 64 * slot + 16,
                       tile.frame_base + row * tile.frame_stride + 64 * slot + 17);
    end
    program_tile(tile);
    start_tile(tile, summary);
    $display("[%0t] %s: %0d pixels read a bad row in one of the 16 slots", $time, run_name,
             summary.error_pixels);
    check(summary.error_pixels > 0, "no pixel reads a bad row");
    finish_tile(200000, summary.bad_data_used);
    u_sink.ready_percent = 100;

    // Clean tile afterwards
    memory.clear_errors();
    run_tile(tile, 200000);
  endtask

  // New frame content at the same address
  task automatic test_newframe();
    tile_t tile;
    tile = workload_tile();
    tile.width = 6;
    tile.height = 3;
    make_frame(tile.frame_base, tile.frame_stride, tile.frame_rows, 47);
    make_terrain(tile, 40, 15, 49);
    run_tile(tile, 100000);
    make_frame(tile.frame_base, tile.frame_stride, tile.frame_rows, 51);
    run_tile(tile, 100000);
  endtask

  // Each reset alone and together, at its minimum length
  task automatic test_resets();
    tile_t tile;
    tile_t single;
    tile_summary_t summary;
    logic [31:0] data;
    logic [15:0] bist;
    logic [63:0] data_out;
    int base;
    bit unused;

    measure_lanes();
    tile = workload_tile();
    tile.width = 8;
    tile.height = 3;
    make_frame(tile.frame_base, tile.frame_stride, tile.frame_rows, 53);
    make_terrain(tile, 40, 15, 55);
    single = tile;
    single.width = 1;
    single.height = 1;
    single.dem_base = 32'h1A0000;
    make_terrain(single, 40, 15, 57);

    // rst_n alone in mid-tile with a start pending
    program_tile(tile);
    base = u_sink.beats_seen;
    start_tile(tile, summary);
    wait (u_sink.beats_seen >= base + 40 && u_memory.outstanding > 0);
    write_register(REG_CTRL, 32'h1);
    pulse_core_reset();
    read_register(REG_STATUS, data);
    check(!data[STATUS_PENDING], $sformatf("STATUS 0x%02h in the first access after rst_n", data));
    repeat (64) @(posedge clk);
    read_register(REG_STATUS, data);
    check(!data[STATUS_BUSY] && !data[STATUS_PENDING] && !data[STATUS_BIST_BUSY],
          $sformatf("STATUS 0x%02h after rst_n", data));
    expect_register(REG_TILE_SIZE, {16'h0, 8'(tile.height), 8'(tile.width)});
    expect_register(REG_DEM_BASE, 32'(tile.dem_base));
    check(u_memory.fill_bursts + u_memory.height_bursts > 0, "no reads queued the reset");
    write_register(REG_STATUS, 32'hC);
    run_tile(tile, 200000);
    check(u_sink.tiles_seen == 1, $sformatf("%0d tiles seen after rst_n, expected 1", u_sink.tiles_seen));

    // s_axil_aresetn alone in mid-tile, which the tile outlives without setting DONE
    base = u_sink.beats_seen;
    start_tile(tile, summary);
    wait (u_sink.beats_seen >= base + 60);
    pulse_lite_reset();
    read_register(REG_ID, data);
    check(data == 32'h45520001, $sformatf("ID 0x%08h in the first access after s_axil_aresetn", data));
    read_register(REG_STATUS, data);
    check(!data[STATUS_BIST_BUSY] && !data[STATUS_PENDING], $sformatf("STATUS 0x%02h after s_axil_aresetn", data));
    expect_register(REG_TILE_SIZE, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_FILL, 32'h0);
    wait_idle(200000);
    check(u_sink.expected.size() == 0, "tile did not finish after s_axil_aresetn");
    read_register(REG_STATUS, data);
    check(data[3:0] == 4'h0, $sformatf("STATUS 0x%02h after the tile that outlived s_axil_aresetn", data));
    check(!irq, "irq high after s_axil_aresetn");

    // trst_n alone in mid-tile, then a TAP access at once
    program_tile(tile);
    base = u_sink.beats_seen;
    start_tile(tile, summary);
    wait (u_sink.beats_seen >= base + 100);
    pulse_tap_reset();
    jtag_clock(1'b0, 1'b0, unused);
    jtag_data(32, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, $sformatf("IDCODE 0x%08h after trst_n", data_out[31:0]));
    finish_tile(200000, 1'b0);
    bist_status(bist);
    check(!bist[0], $sformatf("MBIST_STATUS 0x%04h busy after trst_n", bist));

    // No reset alone starts a BIST run
    repeat (100) @(posedge clk);
    read_register(REG_STATUS, data);
    check(!data[STATUS_BIST_BUSY], "BIST started by a reset");
    bist_status(bist);
    check(!bist[0], $sformatf("MBIST_STATUS 0x%04h busy after the resets", bist));

    // Resets in each cycle of a start handshake
    for (int offset = 0; offset < 8; offset++) begin
      program_tile(single);
      start_tile(single, summary);
      repeat (offset) @(posedge clk);
      if (offset % 2 == 0) begin
        pulse_core_reset();
      end else begin
        int queued;
        queued = u_sink.expected.size();
        pulse_lite_reset();
        wait_idle(20000);
        repeat (32) @(posedge clk);
        if (u_sink.expected.size() == queued) begin
          void'(u_sink.flush());
          $display("[%0t] %s: start at offset %0d was cancelled by s_axil_aresetn", $time, run_name, offset);
        end
        program_tile(single);
      end
      repeat (40) @(posedge clk);
      read_register(REG_STATUS, data);
      check(!data[STATUS_BUSY] && !data[STATUS_PENDING],
            $sformatf("STATUS 0x%02h after a reset at offset %0d", data, offset));
      check(u_sink.expected.size() == 0, $sformatf("tile half sent after a reset at offset %0d", offset));
      write_register(REG_STATUS, 32'hC);
      run_tile(single, 20000);
    end

    // All three together in mid-tile
    program_tile(tile);
    start_tile(tile, summary);
    wait (u_sink.expected.size() < 100);
    fork
      pulse_core_reset();
      pulse_lite_reset();
      pulse_tap_reset();
    join
    jtag_clock(1'b0, 1'b0, unused);
    jtag_data(32, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, "IDCODE after all resets");
    expect_register(REG_TILE_SIZE, 32'h0);
    run_tile(tile, 200000);
    read_register(REG_STATUS, data);
    check(!data[STATUS_BIST_BUSY], "BIST started after all resets");

    // With test_mode high each reset comes from its pin and clears within two edges
    write_register(REG_IRQ_ENABLE, 32'h4);
    program_tile(single);
    start_tile(single, summary);
    wait_idle(20000);
    repeat (4) @(posedge s_axil_aclk);
    check(irq && m_axi_rready, $sformatf("irq %0b, RREADY %0b before the test-mode resets", irq, m_axi_rready));
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #(1);
    s_axil_aresetn = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(1);
    check(!m_axi_rready, "RREADY high two clk edges into rst_n with test_mode high");
    @(posedge s_axil_aclk);
    #(1);
    check(!irq, "irq high two s_axil_aclk edges into s_axil_aresetn with test_mode high");
    repeat (16) @(posedge clk);
    #(1);
    s_axil_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    expect_register(REG_IRQ_ENABLE, 32'h0);
    read_register(REG_STATUS, data);
    check(data[4:0] == 5'h0, $sformatf("STATUS 0x%02h after the test-mode resets", data));
    $display("[%0t] %s: resets with test_mode high checked", $time, run_name);
    run_tile(single, 20000);
  endtask

  task automatic test_jtag();
    logic [3:0] captured;
    logic [63:0] data_out;
    int length;
    tile_t tile;
    tile_summary_t summary;

    jtag_reset();
    jtag_data(32, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, $sformatf("IDCODE after Test-Logic-Reset 0x%08h", data_out[31:0]));
    jtag_instruction(IR_BYPASS, captured);
    check(captured == 4'b0001, $sformatf("IR captured 0b%04b", captured));
    jtag_data(16, 64'hA5C3, data_out);
    check(data_out[15:0] == 16'h4B86, $sformatf("BYPASS shifted 0x%04h", data_out[15:0]));
    jtag_instruction(4'b0101, captured);
    check(captured == 4'b0001, $sformatf("IR captured 0b%04b", captured));
    jtag_length(4'b0110, length);
    check(length == 1, $sformatf("unlisted code gives a %0d-bit register", length));
    jtag_length(IR_IDCODE, length);
    check(length == 32, $sformatf("IDCODE register is %0d bits", length));
    jtag_instruction(IR_IDCODE, captured);
    jtag_data(32, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, "IDCODE by instruction");

    // Scans that stop in Pause-IR and Pause-DR keep their bits
    jtag_shift_paused(1'b1, 4, 2, 64'(IR_BYPASS), data_out);
    check(data_out[3:0] == 4'b0001, $sformatf("IR captured 0b%04b in a paused scan", data_out[3:0]));
    jtag_shift_paused(1'b0, 16, 7, 64'hA5C3, data_out);
    check(data_out[15:0] == 16'h4B86, $sformatf("BYPASS shifted 0x%04h in a paused scan", data_out[15:0]));
    jtag_shift_paused(1'b1, 4, 1, 64'(IR_IDCODE), data_out);
    jtag_shift_paused(1'b0, 32, 13, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, $sformatf("IDCODE 0x%08h in a paused scan", data_out[31:0]));

    // An IR scan that shifts nothing updates the captured 0b0001, which is IDCODE
    jtag_instruction(IR_BYPASS, captured);
    jtag_empty_scan(1'b1);
    jtag_empty_scan(1'b0);
    jtag_data(32, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, $sformatf("IDCODE 0x%08h after an empty IR scan", data_out[31:0]));
    measure_lanes();
    jtag_length(IR_MBIST_CTRL, length);
    check(length == status_length, $sformatf("MBIST_CTRL is %0d bits", length));

    // TAP beside a running tile whose posts all lie behind the camera
    tile = workload_tile();
    tile.width = 8;
    tile.height = 8;
    tile.pose[11] = -1;
    program_tile(tile);
    start_tile(tile, summary);
    repeat (20) @(posedge clk);
    jtag_reset();
    jtag_data(32, 64'h0, data_out);
    check(data_out[31:0] == 32'h1E5C0001, "IDCODE read during a tile");
    finish_tile(20000, 1'b0);

    // Counters of a tile that samples nothing: no fill, so no stall
    begin
      logic [31:0] busy;
      logic [31:0] stall;
      logic [31:0] fills;
      logic [31:0] beats;
      read_register(REG_PERF_BUSY, busy);
      read_register(REG_PERF_STALL, stall);
      read_register(REG_PERF_FILLS, fills);
      read_register(REG_PERF_BEATS, beats);
      $display("[%0t] %s: tile behind the camera: busy %0d, stall %0d, rows %0d, beats %0d",
               $time, run_name, busy, stall, fills, beats);
      check(stall == 0 && fills == 0 && u_memory.fill_bursts == 0,
            $sformatf("PERF_STALL %0d, PERF_FILLS %0d, %0d row bursts for a tile that samples nothing",
                      stall, fills, u_memory.fill_bursts));
      check(beats == 8 * tile.width * tile.height && busy >= beats,
            $sformatf("PERF_BEATS %0d, PERF_BUSY %0d for the tile behind the camera", beats, busy));
    end
  endtask

  task automatic test_bist();
    logic [13:0] every;
    logic [13:0] subset;
    logic [31:0] data;
    tile_t tile;
    tile_summary_t summary;
    measure_lanes();
    every = 14'((1 << (status_length - 2)) - 1);

    // Every macro passes, and a second Update-DR with start set neither starts a run nor
    // takes its inject
    fork
      begin
        logic [15:0] status;
        bist_request(every, 1'b0, 1'b1);
        bist_finish(14'h0, 400000, "all macros");
        monitor_runs(1, "all macros");
        bist_request(every, 1'b1, 1'b1);
        repeat (400) @(posedge clk);
        monitor_runs(0, "repeated start");
        bist_status(status);
        check(status[1:0] == 2'b10 && (status[15:2] & every) == 14'h0,
              $sformatf("MBIST_STATUS 0x%04h after a repeated start", status));
        bist_request(every, 1'b0, 1'b0);
      end
      begin
        do
          read_register(REG_STATUS, data);
        while (!data[STATUS_BIST_BUSY] && u_sink.cycle < 60000);
        check(data[STATUS_BIST_BUSY], "BIST_BUSY never seen");
      end
    join

    // Select and inject change in the Update-DR that raises start, then trst_n alone
    // lets the run finish and starts none
    subset = 14'b10_0000_0110_0101 & every;
    bist_request(every, 1'b0, 1'b0);
    bist_request(subset, 1'b1, 1'b1);
    do
      read_register(REG_STATUS, data);
    while (!data[STATUS_BIST_BUSY] && u_sink.cycle < 400000);
    pulse_tap_reset();
    do
      read_register(REG_STATUS, data);
    while (data[STATUS_BIST_BUSY] && u_sink.cycle < 400000);
    repeat (200) @(posedge clk);
    read_register(REG_STATUS, data);
    check(!data[STATUS_BIST_BUSY], "BIST restarted after trst_n");
    monitor_runs(1, "run that outlived trst_n");
    begin
      logic [15:0] status;
      bit unused;
      jtag_clock(1'b0, 1'b0, unused);
      bist_status(status);
      check(status[1:0] == 2'b10 && (status[15:2] & every) == subset,
            $sformatf("MBIST_STATUS 0x%04h after an injected run that outlived trst_n, fail bits expected 0x%04h",
                      status, subset));
    end

    // rst_n alone ends a run, and the raised request does not start another
    bist_request(every, 1'b0, 1'b1);
    do
      read_register(REG_STATUS, data);
    while (!data[STATUS_BIST_BUSY] && u_sink.cycle < 400000);

    // Reset in mid-pass, declared to the port monitors
    repeat (2000) @(posedge clk);
    early_end_allowed = 1'b1;
    pulse_core_reset();
    repeat (64) @(posedge clk);
    early_end_allowed = 1'b0;
    check(passes_ended_early - monitor_early_before == status_length - 2
          && passes_complete == monitor_complete_before && windows_idle == monitor_idle_before,
          $sformatf("port monitors saw %0d windows end early in a run that rst_n ended, expected %0d",
                    passes_ended_early - monitor_early_before, status_length - 2));
    read_register(REG_STATUS, data);
    check(!data[STATUS_BIST_BUSY], "BIST still busy or restarted after rst_n");
    repeat (400) @(posedge clk);
    read_register(REG_STATUS, data);
    check(!data[STATUS_BIST_BUSY], "BIST started after rst_n by a request raised before it");
    bist_request(every, 1'b0, 1'b0);

    // Tile start and BIST start close together, swept over a few cycles
    make_frame(0, 1024, 96, 59);
    tile = workload_tile();
    tile.width = 2;
    tile.height = 1;
    make_terrain(tile, 40, 15, 61);
    program_tile(tile);
    for (int offset = 0; offset < 2; offset++) begin
      logic [3:0] captured;
      logic [63:0] data_out;
      bit unused;
      jtag_instruction(IR_MBIST_CTRL, captured);
      monitor_select(14'h1);

      // Shift the request up to Exit1-DR, then Update-DR lines up with START
      jtag_clock(1'b1, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      jtag_clock(1'b0, 1'b0, unused);
      for (int k = 0; k < status_length; k++)
        jtag_clock(k == status_length - 1, k == 0 || k == 2, unused);
      fork
        begin
          jtag_clock(1'b1, 1'b0, unused);
          jtag_clock(1'b0, 1'b0, unused);
        end
        begin
          #(40.0 + offset * 25.0);
          start_tile(tile, summary);
        end
      join
      bist_finish(14'h0, 100000, $sformatf("BIST beside a tile start at offset %0d", offset));
      monitor_runs(1, $sformatf("BIST beside a tile start at offset %0d", offset));
      finish_tile(100000, 1'b0);
      bist_request(14'h1, 1'b0, 1'b0);
    end
    check(u_sink.tiles_seen == 2, $sformatf("%0d tiles seen, expected 2", u_sink.tiles_seen));
  endtask

  // In the models' rotation macro i holds a fault of class (pass + i) mod 6
  localparam int FAULT_PASSES = 6;

  // A pass is ten operations a word over 512 addresses for each of three backgrounds. The limit
  // adds the request synchronizer, the hold before the enable, the guards and the drain, with room
  // to spare, so that a pass that does not end is cut off well before the next pass is due.
  localparam longint BIST_PASS_CYCLES = 3 * 10 * 512;
  localparam longint BIST_PASS_LIMIT = BIST_PASS_CYCLES + 1024;

  // Macro and subtype of +sram_fault=SUBTYPE,INDEX,WORD,BIT, or index -1
  task automatic single_fault(output int index, output string subtype);
    string text;
    int first;
    int second;
    index = -1;
    subtype = "";
    if (!$value$plusargs("sram_fault=%s", text))
      return;
    first = -1;
    second = -1;
    for (int k = 0; k < text.len(); k++)
      if (text[k] == ",") begin
        if (first < 0)
          first = k;
        else if (second < 0)
          second = k;
      end
    if (first < 0 || second < 0) begin
      fail($sformatf("unreadable +sram_fault=%s", text));
      return;
    end
    subtype = text.substr(0, first - 1);
    index = text.substr(first + 1, second - 1).atoi();
  endtask

  // Give one macro's line of a faults pass: what was planted, its fail bit and the monitor's deviations
  task automatic report_macro(input int pass, input int macro, input bit fail_bit, input bit expected_bit,
                              input int deviations_seen);
    string path;
    string planted;
    string flag;
    string deviation;
    path = macro_name[macro];
    if (path == "")
      path = "(no model)";
    if (planted_class[macro] >= 0)
      planted = $sformatf("class %0d %s", planted_class[macro], planted_subtype[macro]);
    else
      planted = "no fault";
    if (fail_bit && fail_bit == expected_bit)
      flag = "set";
    else if (fail_bit)
      flag = "set (extra)";
    else if (fail_bit == expected_bit)
      flag = "clear";
    else
      flag = "clear (missing)";
    if (deviations_seen == 0)
      deviation = "no monitor deviation";
    else if (deviations_seen == 1)
      deviation = $sformatf("1 monitor deviation, %s", first_deviation[macro]);
    else
      deviation = $sformatf("%0d monitor deviations, the first %s", deviations_seen, first_deviation[macro]);
    $display("[%0t] %s: pass %0d macro %0d %s: %s, fail bit %s, %s", $time, run_name, pass, macro, path,
             planted, flag, deviation);
  endtask

  // BIST passes over every macro while the models inject faults
  // Every pass runs to its end and reads the fail bits, so the monitors report deviations without stopping
  // the simulation, and the run fails at the end on a missing or extra fail bit or a deviation.
  task automatic test_faults();
    logic [13:0] every;
    logic [13:0] expected;
    bit rotation;
    int single_index;
    string single_subtype;
    int macros;
    int deviations_before [0:13];
    measure_lanes();
    macros = status_length - 2;
    every = 14'((1 << macros) - 1);
    rotation = $test$plusargs("sram_fault_passes");
    single_fault(single_index, single_subtype);
    deviations_stop = 1'b0;

    // Every selected macro that holds a fault must report it
    if (rotation)
      expected = every;
    else if (single_index >= 0)
      expected = 14'(1 << single_index) & every;
    else
      expected = 14'h0;
    if (rotation)
      $display("[%0t] %s: rotation of fault classes over %0d macros, fail bits expected 0x%04h",
               $time, run_name, status_length - 2, expected);
    else
      $display("[%0t] %s: fault %s in macro %0d, fail bits expected 0x%04h", $time, run_name,
               single_index >= 0 ? single_subtype : "none", single_index, expected);

    for (int pass = 0; pass < FAULT_PASSES; pass++) begin
      logic [15:0] status;
      logic [63:0] data_out;
      logic [13:0] fail_bits;
      longint start;
      string classes;
      string ending;
      int pass_deviations;
      bit finished;

      // Clear the monitors' first deviations and take their counts
      for (int macro = 0; macro < macros; macro++) begin
        first_deviation[macro] = "";
        deviations_before[macro] = macro_deviations[macro];
      end

      bist_request(every, 1'b0, 1'b1);
      start = clk_cycle;

      // Check halfway that the pass was accepted
      repeat (BIST_PASS_CYCLES / 2) @(posedge clk);
      bist_status(status);
      check(status[1:0] == 2'b01, $sformatf("faults pass %0d: MBIST_STATUS 0x%04h halfway, not busy",
                                            pass, status));

      // Poll only near the end, with the instruction left at MBIST_STATUS
      while (clk_cycle - start < BIST_PASS_CYCLES - 200)
        @(posedge clk);
      do begin
        jtag_data(status_length, 64'h0, data_out);
        status = data_out[15:0];
      end while (!status[1] && clk_cycle - start <= BIST_PASS_LIMIT);
      finished = status[1] && !status[0];

      // End a pass that did not finish with a core reset, declared to the monitors, so that the next can run
      // The TAP gives the fail bits only with done, so such a pass reads none and reports them missing.
      if (!finished) begin
        fail($sformatf("faults pass %0d: not done after %0d cycles, MBIST_STATUS 0x%04h, ended by rst_n", pass,
                       BIST_PASS_LIMIT, status));
        early_end_allowed = 1'b1;
        pulse_core_reset();
        repeat (64) @(posedge clk);
        early_end_allowed = 1'b0;
        bist_status(status);
      end
      fail_bits = status[15:2] & every;

      // Report every macro
      classes = "";
      pass_deviations = 0;
      for (int macro = 0; macro < macros; macro++) begin
        classes = {classes, planted_class[macro] >= 0 ? $sformatf(" %0d", planted_class[macro]) : " -"};
        pass_deviations += macro_deviations[macro] - deviations_before[macro];
      end
      ending = "done";
      if (!finished)
        ending = "cut off";
      $display("[%0t] %s: pass %0d %s after %0d cycles, classes by macro%s, fail bits 0x%04h, %0d monitor deviations",
               $time, run_name, pass, ending, clk_cycle - start, classes, fail_bits, pass_deviations);
      for (int macro = 0; macro < macros; macro++)
        report_macro(pass, macro, fail_bits[macro], expected[macro],
                     macro_deviations[macro] - deviations_before[macro]);

      check(fail_bits == expected,
            $sformatf("faults pass %0d: fail bits 0x%04h, expected 0x%04h, missing 0x%04h, extra 0x%04h",
                      pass, fail_bits, expected, expected & ~fail_bits, fail_bits & ~expected));
      check(pass_deviations == 0, $sformatf("faults pass %0d: %0d port monitor deviations", pass, pass_deviations));
      if (finished)
        monitor_runs(1, $sformatf("faults pass %0d", pass));

      bist_request(every, 1'b0, 1'b0);
    end
  endtask

  // Record read addresses, last beats and window ends by core cycle
  longint read_addresses [$];
  longint read_address_cycles [$];
  longint last_beat_cycles [$];
  int windows_ended = 0;
  longint window_end_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      read_addresses.push_back(m_axi_araddr);
      read_address_cycles.push_back(clk_cycle);
    end
    if (rst_n && m_axis_tvalid && m_axis_tready && m_axis_tlast)
      last_beat_cycles.push_back(clk_cycle);
    if (passes_complete + windows_idle + passes_ended_early + windows_not_judged != windows_ended) begin
      windows_ended = passes_complete + windows_idle + passes_ended_early + windows_not_judged;
      window_end_cycle = clk_cycle;
    end
  end

  // Tell whether an address lies in a tile's frame rows or DEM
  function automatic bit tile_reads(const ref tile_t tile, input longint address);
    return (address >= tile.frame_base && address < tile.frame_base + tile.frame_rows * tile.frame_stride)
           || (address >= tile.dem_base && address < dem_end(tile));
  endfunction

  // Shift a data register from Run-Test/Idle and wait in Pause-DR
  task automatic jtag_shift_to_pause(input int length, input logic [63:0] data_in);
    bit unused;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++)
      jtag_clock(k == length - 1, data_in[k], unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // Leave Pause-DR through Update-DR for Run-Test/Idle
  task automatic jtag_update_from_pause();
    bit unused;
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // Tile start and BIST start served in the order in which they arrive
  task automatic test_bist_order();
    tile_t first;
    tile_t second;
    tile_summary_t summary;
    logic [13:0] every;
    logic [15:0] bist;
    logic [31:0] status;
    logic [31:0] shown;
    logic [3:0] captured;
    int reads_before;
    int beats_before;
    int windows_before;
    int busy_reads;
    int pending_low;
    int reads_after;
    int tiles_before;
    bit first_done;
    longint started;
    longint first_read;
    longint updated;
    longint first_end;
    longint second_read;
    longint second_end;
    longint first_done_cycle;
    longint limit;
    measure_lanes();
    every = 14'((1 << (status_length - 2)) - 1);
    tiles_before = u_sink.tiles_seen;

    // Give each tile its own frame and DEM, so that every AR names its tile
    first = workload_tile();
    first.width = 4;
    first.height = 2;
    make_frame(first.frame_base, first.frame_stride, first.frame_rows, 65);
    make_terrain(first, 40, 15, 67);
    second = first;
    second.fill = 8'h5C;
    second.frame_base = 32'h40000;
    second.dem_base = 32'h190000;
    make_frame(second.frame_base, second.frame_stride, second.frame_rows, 69);
    make_terrain(second, 40, 15, 71);

    // Shift the BIST start over every macro and hold it in Pause-DR
    monitor_select(every);
    windows_before = windows_ended;
    jtag_instruction(IR_MBIST_CTRL, captured);
    jtag_shift_to_pause(status_length, {every, 1'b0, 1'b1});

    // Start tile A
    program_tile(first);
    reads_before = read_addresses.size();
    beats_before = last_beat_cycles.size();
    start_tile(first, summary);
    started = clk_cycle;
    check(summary.filled == 0, $sformatf("tile A has %0d pixels outside the frame", summary.filled));

    // Raise the request about 20 cycles after A's first AR
    wait (read_addresses.size() > reads_before);
    first_read = read_address_cycles[reads_before];
    jtag_update_from_pause();
    updated = clk_cycle;
    $display("[%0t] %s: tile A's first AR %0d cycles after START, BIST Update-DR %0d cycles after that AR",
             $time, run_name, first_read - started, updated - first_read);

    // Check that the request is taken while A runs
    repeat (20) @(posedge clk);
    read_register(REG_STATUS, status);
    $display("[%0t] %s: STATUS 0x%02h %0d cycles after the Update-DR", $time, run_name, status,
             clk_cycle - updated);
    check(status[STATUS_BUSY] && status[STATUS_BIST_BUSY],
          $sformatf("STATUS 0x%02h with tile A running and a BIST request taken, expected BUSY and BIST_BUSY", status));

    // Start tile B while A still runs
    program_tile(second);
    start_tile(second, summary);
    check(summary.filled == 0, $sformatf("tile B has %0d pixels outside the frame", summary.filled));
    read_register(REG_STATUS, status);
    $display("[%0t] %s: STATUS 0x%02h after B's START, %0d cycles after A's first AR", $time, run_name, status,
             clk_cycle - first_read);
    check(status[STATUS_BUSY] && status[STATUS_PENDING] && status[STATUS_BIST_BUSY],
          $sformatf("STATUS 0x%02h after B's START, expected BUSY, PENDING and BIST_BUSY", status));

    // Follow STATUS until B and the run are both over
    shown = status;
    busy_reads = 0;
    pending_low = 0;
    reads_after = 0;
    first_done = 1'b0;
    limit = clk_cycle + 3 * BIST_PASS_CYCLES;
    forever begin
      longint issued;
      int second_reads;
      issued = clk_cycle;
      read_register(REG_STATUS, status);
      if (status[4:0] != shown[4:0]) begin
        $display("[%0t] %s: STATUS 0x%02h from cycle %0d", $time, run_name, status, issued);
        shown = status;
      end

      // Count the ARs of B issued before this read
      second_reads = 0;
      for (int k = reads_before; k < read_addresses.size(); k++)
        if (tile_reads(second, read_addresses[k]) && read_address_cycles[k] < issued)
          second_reads++;
      if (status[STATUS_BIST_BUSY]) begin
        busy_reads++;
        if (!status[STATUS_PENDING])
          pending_low++;
        if (second_reads > 0)
          reads_after++;
      end

      // Clear A's DONE, so that B's shows
      if (status[STATUS_DONE] && !first_done) begin
        first_done = 1'b1;
        first_done_cycle = issued;
        write_register(REG_STATUS, 32'h4);
      end

      if (!status[STATUS_BUSY] && !status[STATUS_PENDING] && !status[STATUS_BIST_BUSY]
          && u_sink.expected.size() == 0)
        break;
      if (clk_cycle > limit) begin
        fail($sformatf("tile B or the BIST run not over after %0d cycles, STATUS 0x%02h", 3 * BIST_PASS_CYCLES,
                       status));
        break;
      end
    end

    // Report the cycle counts
    first_end = last_beat_cycles.size() > beats_before ? last_beat_cycles[beats_before] : -1;
    second_end = last_beat_cycles.size() > beats_before + 1 ? last_beat_cycles[beats_before + 1] : -1;
    second_read = -1;
    for (int k = reads_before; k < read_addresses.size() && second_read < 0; k++)
      if (tile_reads(second, read_addresses[k]))
        second_read = read_address_cycles[k];
    $display("[%0t] %s: tile A's last beat in cycle %0d, %0d cycles after its first AR, DONE read in cycle %0d",
             $time, run_name, first_end, first_end - first_read, first_done ? first_done_cycle : -1);
    $display("[%0t] %s: BIST windows ended in cycle %0d, %0d cycles after A's last beat",
             $time, run_name, window_end_cycle, window_end_cycle - first_end);
    $display("[%0t] %s: tile B's first AR in cycle %0d, %0d cycles after A's last beat and %0d after the BIST windows ended",
             $time, run_name, second_read, second_read - first_end, second_read - window_end_cycle);
    $display("[%0t] %s: tile B's last beat in cycle %0d", $time, run_name, second_end);
    $display("[%0t] %s: %0d STATUS reads with BIST_BUSY after B's START, %0d with PENDING low, %0d after an AR of B",
             $time, run_name, busy_reads, pending_low, reads_after);

    // Check that the run follows A and B follows the run
    check(first_done, "DONE never seen for tile A");
    check(first_end >= 0 && second_end >= 0, "tile A or B never sent its last beat");
    check(windows_ended - windows_before == status_length - 2,
          $sformatf("%0d BIST windows ended, expected %0d", windows_ended - windows_before, status_length - 2));
    check(window_end_cycle - first_end >= BIST_PASS_CYCLES,
          $sformatf("BIST windows ended %0d cycles after A's last beat, so the run began before A had finished",
                    window_end_cycle - first_end));
    check(second_read > window_end_cycle,
          $sformatf("tile B's first AR in cycle %0d, before the BIST windows ended in cycle %0d", second_read,
                    window_end_cycle));
    check(busy_reads > 0, "BIST_BUSY never read after B's START");
    check(pending_low == 0, $sformatf("%0d STATUS reads with BIST_BUSY and PENDING low", pending_low));
    check(reads_after == 0, $sformatf("%0d STATUS reads with BIST_BUSY issued after an AR of B", reads_after));

    // Check that B ran to its end
    check(u_sink.expected.size() == 0, $sformatf("%0d expected beats never arrived", u_sink.expected.size()));
    check(u_sink.tiles_seen - tiles_before == 2,
          $sformatf("%0d tiles seen, expected 2", u_sink.tiles_seen - tiles_before));
    read_register(REG_STATUS, status);
    check(status[STATUS_DONE], $sformatf("DONE not set at the end of tile B, STATUS 0x%02h", status));
    check_rerr(status, 1'b0);
    write_register(REG_STATUS, 32'hC);

    // Check the run's done and fail bits
    bist_status(bist);
    $display("[%0t] %s: MBIST_STATUS 0x%04h", $time, run_name, bist);
    check(bist[1:0] == 2'b10 && (bist[15:2] & every) == 14'h0,
          $sformatf("MBIST_STATUS 0x%04h after the run, expected done and no fail bit", bist));
    monitor_runs(1, "BIST between tiles A and B");
    bist_request(every, 1'b0, 1'b0);
  endtask

  // Drop the request of a busy run, raise it again for one macro with inject, and follow
  // MBIST_STATUS to the done of the second run
  task automatic bist_restart_case(input string name, input bit by_reset, input int busy_cycles,
                                   input int macro);
    logic [13:0] every;
    logic [13:0] single;
    logic [15:0] status;
    logic [15:0] shown;
    logic [31:0] data;
    logic [63:0] data_out;
    logic [3:0] captured;
    int macros;
    int windows_before;
    int reads;
    int stage;
    longint updated;
    longint raised;
    longint first_end;
    longint taken;
    longint done_cycle;
    longint limit;
    macros = status_length - 2;
    every = 14'((1 << macros) - 1);
    single = 14'(1 << macro) & every;
    $display("[%0t] %s: %s: first run over every macro, second run over macro %0d with inject", $time,
             run_name, name, macro);

    // Start a run over every macro
    windows_before = windows_ended;
    bist_request(every, 1'b0, 1'b1);
    updated = clk_cycle;
    repeat (busy_cycles) @(posedge clk);
    read_register(REG_STATUS, data);
    check(data[STATUS_BIST_BUSY], $sformatf("%s: STATUS 0x%02h %0d cycles into the first run", name, data,
                                            busy_cycles));

    // Drop the request of the busy run
    if (by_reset) begin
      pulse_tap_reset();
      jtag_reset();
    end else begin
      bist_request(every, 1'b0, 1'b0);
    end
    $display("[%0t] %s: %s: request dropped %0d cycles after the first Update-DR", $time, run_name, name,
             clk_cycle - updated);

    // Raise it again for one macro with inject
    // Leave the monitors on the first run's selection until its windows have ended, because
    // they judge every access against the selection of the moment.
    jtag_instruction(IR_MBIST_CTRL, captured);
    jtag_data(status_length, {single, 1'b1, 1'b1}, data_out);
    raised = clk_cycle;

    // Capture MBIST_CTRL, shifting the same word back so that its Update-DR changes nothing
    jtag_data(status_length, {single, 1'b1, 1'b1}, data_out);
    $display("[%0t] %s: %s: MBIST_CTRL captures 0x%04h after the raise", $time, run_name, name,
             data_out[15:0] & 16'((1 << status_length) - 1));
    check(data_out[0] && data_out[1] && (data_out[15:2] & every) == single,
          $sformatf("%s: MBIST_CTRL captures 0x%04h after the raise, expected start, inject and select 0x%04h",
                    name, data_out[15:0] & 16'((1 << status_length) - 1), single));

    limit = raised + 3 * BIST_PASS_CYCLES;
    first_end = -1;
    taken = -1;
    done_cycle = -1;
    fork
      // Move the monitors to the second selection between the runs
      begin
        while (windows_ended - windows_before < macros && clk_cycle < limit)
          @(posedge clk);
        if (windows_ended - windows_before >= macros) begin
          first_end = window_end_cycle;
          $display("[%0t] %s: %s: first run's windows ended in cycle %0d, %0d cycles after its Update-DR",
                   $time, run_name, name, first_end, first_end - updated);
        end
        monitor_runs(1, $sformatf("%s, first run", name));
        monitor_select(single);
      end

      // Shift MBIST_STATUS out until done
      begin
        jtag_instruction(IR_MBIST_STATUS, captured);
        shown = 16'hFFFF;
        reads = 0;
        stage = 0;
        forever begin
          longint issued;
          issued = clk_cycle;
          jtag_data(status_length, 64'h0, data_out);
          status = data_out[15:0];
          reads++;
          if (status != shown) begin
            $display("[%0t] %s: %s: MBIST_STATUS 0x%04h from cycle %0d, %0d cycles after the raise", $time,
                     run_name, name, status, issued, issued - raised);
            shown = status;
          end
          check(status[1] || (status[15:2] & every) == 14'h0,
                $sformatf("%s: MBIST_STATUS 0x%04h gives fail bits without done", name, status));
          check(!(status[0] && status[1]), $sformatf("%s: MBIST_STATUS 0x%04h busy and done", name, status));
          if (status[0] && stage == 0) begin
            stage = 1;
            taken = issued;
          end
          check(status[0] || status[1] || stage == 0,
                $sformatf("%s: MBIST_STATUS 0x%04h, busy fell without done", name, status));
          if (status[1]) begin
            done_cycle = issued;
            break;
          end
          if (clk_cycle > limit) begin
            fail($sformatf("%s: MBIST_STATUS 0x%04h, not done %0d cycles after the raise", name, status,
                           clk_cycle - raised));
            break;
          end
        end
      end
    join

    // Report the cycle counts
    $display("[%0t] %s: %s: %0d status reads, busy first read in cycle %0d, done first read in cycle %0d, %0d cycles after the first run's end",
             $time, run_name, name, reads, taken, done_cycle, done_cycle - first_end);
    $display("[%0t] %s: %s: fail bits 0x%04h at done", $time, run_name, name, status[15:2] & every);

    // Check that only the second run's done and fail bits were reported
    check(first_end >= 0, $sformatf("%s: the first run's windows never ended", name));
    check(first_end - updated >= BIST_PASS_CYCLES,
          $sformatf("%s: first run ended %0d cycles after its Update-DR", name, first_end - updated));
    check(taken > first_end,
          $sformatf("%s: busy read in cycle %0d, before the first run ended in cycle %0d", name, taken, first_end));
    check(done_cycle >= 0 && done_cycle - first_end >= BIST_PASS_CYCLES,
          $sformatf("%s: done read %0d cycles after the first run ended, expected a whole second run", name,
                    done_cycle - first_end));
    check((status[15:2] & every) == single,
          $sformatf("%s: fail bits 0x%04h at done, expected 0x%04h", name, status[15:2] & every, single));
    monitor_runs(1, $sformatf("%s, second run", name));
    bist_request(every, 1'b0, 1'b0);
  endtask

  // Raise a start during a run, once after trst_n and once after start clear
  task automatic test_bist_restart();
    measure_lanes();
    bist_restart_case("trst_n", 1'b1, 6000, 7);
    bist_restart_case("start clear", 1'b0, 4000, 3);
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 4000000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog after %0d ns", run_name, limit_ns);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    run_name = $sformatf("test=%s", test_name);
    u_memory.verbose = $test$plusargs("verbose");
    u_sink.run_name = run_name;
    memory = new(MEMORY_BYTES);
    design_lanes = LANES;
    status_length = 4 + 4 * LANES;
    $display("[%0t] %s: seed %0d, clk period %0.3f ns", $time, run_name, seed, period_ns);

    // Hold every reset well past its minimum length
    #(400);
    trst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Arm the port monitors now that every reset has acted
    armed = 1'b1;

    case (test_name)
      "workload": test_workload();
      "resident": test_resident();
      "steep": test_steep();
      "edges": test_edges();
      "backpressure": test_backpressure();
      "shadow": test_shadow();
      "rerr": test_rerr();
      "newframe": test_newframe();
      "resets": test_resets();
      "jtag": begin
        test_jtag();
        test_bist_restart();
      end
      "bist": begin
        test_bist();
        test_bist_order();
      end
      "faults": test_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (50) @(posedge clk);
    failures += u_memory.failures + u_sink.failures + deviations;
    $display("[%0t] %s: port monitors saw %0d complete passes, %0d idle windows, %0d ended early, %0d not judged, %0d deviations",
             $time, run_name, passes_complete, windows_idle,
             passes_ended_early, windows_not_judged,
             deviations);
    check(u_sink.expected.size() == 0, $sformatf("%0d beats still expected at the end", u_sink.expected.size()));
    $display("[%0t] %s: %0d beats checked, %0d tiles, %0d row bursts, %0d height bursts, at most %0d bursts outstanding",
             $time, run_name, u_sink.beats_seen, u_sink.tiles_seen, u_memory.fill_bursts,
             u_memory.height_bursts, u_memory.most_outstanding);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", run_name, failures);
    $finish;
  end

endmodule
