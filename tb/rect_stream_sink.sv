// AXI4-Stream sink and scoreboard

module rect_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tdata,
  input  logic        tuser,
  input  logic        tlast,
  input  logic        tvalid,
  output logic        tready
);
  import rect_model_pkg::*;
  import rect_bench_pkg::*;

  // Expected beats with their tile and place
  typedef struct {
    beat_t beat;
    int tile;
    int index;
  } entry_t;

  int ready_percent = 100;
  string run_name = "";

  longint cycle = 0;
  int failures = 0;
  int mismatches = 0;
  int beats_seen = 0;
  int tiles_seen = 0;
  longint last_beat_cycle = 0;
  longint tlast_cycle = 0;
  longint beat_cycles [$];

  entry_t expected [$];
  tile_t tiles [$];

  logic ready_q = 1'b0;
  logic held_valid = 1'b0;
  logic [65:0] held_beat;

  assign tready = rst_n && ready_q;

  function automatic void expect_tile(const ref tile_t tile, const ref beat_t beats [$]);
    tiles.push_back(tile);
    foreach (beats[k]) begin
      entry_t entry;
      entry.beat = beats[k];
      entry.tile = tiles.size() - 1;
      entry.index = k;
      expected.push_back(entry);
    end
  endfunction

  // Drop what an aborted tile still owed
  function automatic int flush();
    int count;
    count = expected.size();
    expected.delete();
    return count;
  endfunction

  function automatic void compare(logic [63:0] data, logic user, logic last);
    entry_t entry;
    if (expected.size() == 0) begin
      failures++;
      $display("BENCH FAIL stream: unexpected beat %016h user=%0b last=%0b (cycle %0d)", data, user,
               last, cycle);
      return;
    end
    entry = expected.pop_front();
    if (data !== entry.beat.data || user !== entry.beat.user || last !== entry.beat.last) begin
      mismatches++;
      failures++;
      if (mismatches <= 4) begin
        tile_t tile;
        tile = tiles[entry.tile];
        $display("BENCH FAIL stream: %s tile %0d (%s) beat %0d, %s (cycle %0d)", run_name,
                 entry.tile, tile_text(tile), entry.index, beat_place(tile, entry.index), cycle);
        $display("  expected %016h user=%0b last=%0b", entry.beat.data, entry.beat.user,
                 entry.beat.last);
        $display("  seen     %016h user=%0b last=%0b", data, user, last);
        for (int x = 0; x < 8; x++)
          if (data[8*x +: 8] !== entry.beat.data[8*x +: 8])
            $display("  pixel %s seen=%0d", pixel_report(tile, memory, entry.index, x), data[8*x +: 8]);
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      held_valid = 1'b0;
    end else begin
      cycle++;

      // Beat stays put until accepted
      if (held_valid && (!tvalid || {tdata, tuser, tlast} !== held_beat)) begin
        failures++;
        $display("BENCH FAIL stream: TVALID dropped or TDATA changed before TREADY (cycle %0d)", cycle);
      end
      held_valid = tvalid && !tready;
      held_beat = {tdata, tuser, tlast};

      if (tvalid && tready) begin
        beats_seen++;
        last_beat_cycle = cycle;
        beat_cycles.push_back(cycle);
        if (tlast) begin
          tiles_seen++;
          tlast_cycle = cycle;
        end
        compare(tdata, tuser, tlast);
      end
      ready_q <= ready_percent >= 100 || random_range(1, 100) <= ready_percent;
    end
  end

endmodule
