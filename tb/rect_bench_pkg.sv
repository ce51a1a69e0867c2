// Rectifier testbench scenes

package rect_bench_pkg;
  import rect_model_pkg::*;

  localparam int MEMORY_BYTES = 1 << 21;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_FILL = 8'h10;
  localparam logic [7:0] REG_TILE_SIZE = 8'h14;
  localparam logic [7:0] REG_FRAME_BASE = 8'h18;
  localparam logic [7:0] REG_FRAME_STRIDE = 8'h1C;
  localparam logic [7:0] REG_FRAME_ROWS = 8'h20;
  localparam logic [7:0] REG_DEM_BASE = 8'h24;
  localparam logic [7:0] REG_DEM_STRIDE = 8'h28;
  localparam logic [7:0] REG_POSE0 = 8'h40;
  localparam logic [7:0] REG_PERF_BUSY = 8'h80;
  localparam logic [7:0] REG_PERF_STALL = 8'h84;
  localparam logic [7:0] REG_PERF_FILLS = 8'h88;
  localparam logic [7:0] REG_PERF_BEATS = 8'h8C;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_RERR = 3;
  localparam int STATUS_BIST_BUSY = 4;

  // Memory shared by the AXI slave, the scenes and the model
  rect_memory memory;

  // Tiles whose reads the AXI slave allows
  tile_t allowed [$];

  // Row bursts that some cell's row range of an allowed tile covers
  bit needed_bursts [longint];

  // Bench random source, independent of the simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40:9];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Fixed hash for textures, so a scene depends only on its seed
  function automatic int hash2(int x, int y, int salt);
    int unsigned value;
    value = x * 32'h27D4EB2D ^ y * 32'h165667B1 ^ salt * 32'h9E3779B9;
    value ^= value >> 15;
    value *= 32'h85EBCA6B;
    value ^= value >> 13;
    return int'(value & 32'hFFFF);
  endfunction

  function automatic tile_t new_tile();
    tile_t tile;
    tile = '{default: 0};
    tile.fill = 8'h5A;
    tile.frame_stride = 1024;
    tile.frame_rows = 2;
    tile.dem_stride = 16;
    return tile;
  endfunction

  // Textured frame: fine noise over ramps and edges
  function automatic void make_frame(longint base, longint stride, int rows, int salt);
    for (int y = 0; y < rows; y++)
      for (int x = 0; x < FRAME_WIDTH; x++) begin
        int value;
        value = (hash2(x, y, salt) & 63) + ((x * 3 + y * 5) & 127) + (((x / 24 + y / 16) & 1) * 48);
        memory.write_byte(base + y * stride + x, value & 255);
      end
  endfunction

  // Rough terrain: coarse relief plus post-to-post noise of the given amplitude
  function automatic void make_terrain(const ref tile_t tile, input int relief, int roughness, int salt);
    for (int j = 0; j <= tile.height; j++)
      for (int i = 0; i <= tile.width; i++) begin
        int h;
        h = ((hash2(i / 4, j / 4, salt) % (2 * relief + 1)) - relief)
            + ((hash2(i, j, salt + 1) % (2 * roughness + 1)) - roughness);
        memory.write_height(post_address(tile, i, j), h);
      end
  endfunction

  function automatic void flat_terrain(const ref tile_t tile);
    for (int j = 0; j <= tile.height; j++)
      for (int i = 0; i <= tile.width; i++)
        memory.write_height(post_address(tile, i, j), 0);
  endfunction

  // Nadir camera over a datum at depth 8192, principal point (cx, cy)
  // The map offset is given in 1/8192 pixel so that edge samples land on exact fractions.
  function automatic void nadir_pose(ref tile_t tile, input int pixels_per_post_u, int pixels_per_post_v,
                                     longint offset_u, longint offset_v, int cx, int cy);
    tile.pose = '{pixels_per_post_u * 8192, 0, -cx, offset_u,
                  0, pixels_per_post_v * 8192, -cy, offset_v,
                  0, 0, -1, 8192};
  endfunction

  // Oblique camera: depth grows towards the south, map axes rotated by a shear
  function automatic void oblique_pose(ref tile_t tile, input int u0, int v0, int shear, int depth_slope);
    tile.pose = '{7 * 8192, shear, -300, u0 * 8192,
                  -shear, 7 * 8192, -200, v0 * 8192,
                  0, depth_slope, -1, 8192};
  endfunction

  // Rotated camera: map x runs down the frame and map y across it
  function automatic void rotated_pose(ref tile_t tile, input int u0, int v0);
    tile.pose = '{0, 8 * 8192, -100, u0 * 8192,
                  8 * 8192, 0, -100, v0 * 8192,
                  0, 0, -1, 8192};
  endfunction

  // Bytes of the DEM that the tile owns
  function automatic longint dem_end(input tile_t tile);
    return post_address(tile, 0, tile.height) + ((2 * (tile.width + 1) + 15) / 16) * 16;
  endfunction

  // Rows that the cells of a tile need, from the corner rows of each cell
  function automatic void cell_rows(const ref tile_t tile, ref bit rows [], output int low,
                                    output int high);
    post_t posts [];
    tile_summary_t summary;
    summary = '{default: 0};
    rows = new[tile.frame_rows];
    low = tile.frame_rows;
    high = -1;
    if (tile.width == 0 || tile.height == 0)
      return;
    project_tile(tile, memory, posts, summary);
    for (int j = 0; j < tile.height; j++)
      for (int i = 0; i < tile.width; i++) begin
        cell_t record;
        record = make_cell(tile, posts, i, j);
        if (!record.rows_none)
          for (int row = record.row_first; row <= record.row_last; row++) begin
            rows[row] = 1'b1;
            if (row < low) low = row;
            if (row > high) high = row;
          end
      end
  endfunction

  function automatic void allow_rows(const ref tile_t tile);
    bit rows [];
    int low;
    int high;
    cell_rows(tile, rows, low, high);
    foreach (rows[row])
      if (rows[row])
        for (int b = 0; b < 4; b++)
          needed_bursts[tile.frame_base + row * tile.frame_stride + 256 * b] = 1'b1;
  endfunction

  function automatic string tile_text(const ref tile_t tile);
    return $sformatf("%0dx%0d frame 0x%0h/%0d/%0d dem 0x%0h/%0d fill 0x%02h", tile.width,
                     tile.height, tile.frame_base, tile.frame_stride, tile.frame_rows,
                     tile.dem_base, tile.dem_stride, tile.fill);
  endfunction

endpackage
