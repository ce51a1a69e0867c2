// Row tags and lane stall

module rect_row_tags #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // Tag updates from the loader
  input  logic allocate_valid,
  input  logic [3:0] allocate_slot,
  input  logic [10:0] allocate_row,
  input  logic complete_valid,
  input  logic [3:0] complete_slot,
  input  logic complete_error,

  output logic [15:0] tag_valid,
  output logic [15:0] tag_pending,
  output logic [16*11-1:0] tag_row,

  // Group entering the address stage
  input  logic step_valid,
  input  logic [LANES-1:0] step_access,
  input  logic [LANES*11-1:0] step_row,

  // Group in the address stage
  input  logic address_valid,
  input  logic [LANES-1:0] address_access,
  input  logic [LANES*11-1:0] address_row,
  input  logic [LANES*4-1:0] address_bank_access,

  // Other holds
  input  logic fill_write,
  input  logic output_full,

  // Lane control
  output logic lane_enable,
  output logic [LANES-1:0] lane_read,
  output logic [LANES*4-1:0] bank_read,
  output logic [LANES-1:0] lane_error,
  output logic row_miss,
  output logic stall,

  output logic demand_valid,
  output logic [10:0] demand_row
);

  logic [10:0] tag_row_of [16];
  logic [15:0] tag_error;

  logic advance_q;
  logic [LANES-1:0] serve_q;
  logic [LANES-1:0] error_q;
  logic [LANES-1:0] served;
  logic [LANES-1:0] errored;
  logic collision;

  logic blocked;
  logic held;
  logic [LANES-1:0] serving;
  logic [16*7-1:0] tag_high;
  logic [LANES-1:0] step_hit_low;
  logic [LANES-1:0] step_hit_high;
  logic [LANES-1:0] step_row_error;
  logic [LANES-1:0] step_need;
  logic step_miss;
  logic [LANES-1:0] address_hit_low;
  logic [LANES-1:0] address_hit_high;
  logic [LANES-1:0] address_row_error;
  logic [LANES-1:0] address_wanted;
  logic [LANES-1:0] address_need;
  logic address_miss;
  logic address_advance;
  logic miss;
  logic advance_next;
  logic [LANES-1:0] serve_next;
  logic [LANES-1:0] error_next;
  logic step_collision;

  logic demand_found;
  logic [10:0] demand_pick;

  // Update the tag table
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= '0;
      tag_pending <= '0;
      tag_error <= '0;
    end else begin
      if (allocate_valid) begin
        tag_valid[allocate_slot] <= 1'b0;
        tag_pending[allocate_slot] <= 1'b1;
        tag_error[allocate_slot] <= 1'b0;
      end
      if (complete_valid) begin
        tag_valid[complete_slot] <= 1'b1;
        tag_pending[complete_slot] <= 1'b0;
        tag_error[complete_slot] <= complete_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      tag_row_of[allocate_slot] <= allocate_row;
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_tag_row
    assign tag_row[s*11 +: 11] = tag_row_of[s];
    assign tag_high[s*7 +: 7] = tag_row_of[s][10:4];
  end

  // Both rows of a lane against every slot, returns hit low, hit high and error.
  // Slot s holds row s + 16 n, so only the upper seven bits are compared, and only
  // slot 0 can hold the upper row with a carry.
  function automatic logic [2:0] check_lane(logic [10:0] row, logic [15:0] valid, logic [15:0] error,
                                            logic [16*7-1:0] high);
    logic [15:0] low_slot;
    logic [15:0] high_slot;
    logic [15:0] same;
    logic [15:0] high_match;
    logic hit_low;
    logic hit_high;
    logic row_error;
    low_slot = 16'd1 << row[3:0];
    high_slot = {low_slot[14:0], low_slot[15]};
    for (int s = 0; s < 16; s++) begin
      same[s] = high[s*7 +: 7] == row[10:4];
    end
    high_match = {same[15:1], high[6:0] == (row[10:4] + 7'd1)};
    hit_low = |(low_slot & valid & same);
    hit_high = |(high_slot & valid & high_match);
    row_error = |(low_slot & valid & same & error) || |(high_slot & valid & high_match & error);
    return {hit_low, hit_high, row_error};
  endfunction

  // Derive the holds from registers
  assign blocked = fill_write || output_full;
  assign lane_enable = advance_q && !blocked;
  assign held = !lane_enable;
  assign serving = blocked ? '0 : serve_q;

  // Look ahead at both candidates for the address stage, then pick one by the hold
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      {step_hit_low[k], step_hit_high[k], step_row_error[k]}
        = check_lane(step_row[k*11 +: 11], tag_valid, tag_error, tag_high);
      {address_hit_low[k], address_hit_high[k], address_row_error[k]}
        = check_lane(address_row[k*11 +: 11], tag_valid, tag_error, tag_high);
    end
  end

  // Check the group entering the address stage
  assign step_need = {LANES{step_valid}} & step_access;
  assign step_miss = |(step_need & ~(step_hit_low & step_hit_high));

  // Check the held group, one lane at a time after a collision
  assign address_wanted = {LANES{address_valid}} & address_access & ~served & ~serving;

  always_comb begin
    address_need = address_wanted;
    if (collision) begin
      address_need = '0;
      for (int k = LANES - 1; k >= 0; k--) begin
        if (address_wanted[k]) begin
          address_need = '0;
          address_need[k] = 1'b1;
        end
      end
    end
  end

  assign address_miss = |(address_need & ~(address_hit_low & address_hit_high));
  assign address_advance = !address_miss && !(collision && |(address_wanted & ~address_need));

  assign miss = held ? address_miss : step_miss;
  assign advance_next = held ? address_advance : !step_miss;
  assign serve_next = held ? (address_miss ? '0 : address_need) : (step_miss ? '0 : step_need);
  assign error_next = held ? address_row_error : step_row_error;

  // Pick one missing row of the held group whose slot can be refilled
  always_comb begin
    logic [10:0] row_low;
    logic [10:0] row_high;
    demand_found = 1'b0;
    demand_pick = '0;
    for (int k = 0; k < LANES; k++) begin
      row_low = address_row[k*11 +: 11];
      row_high = row_low + 11'd1;
      if (address_need[k] && !demand_found) begin
        if (!address_hit_low[k] && !tag_pending[row_low[3:0]]) begin
          demand_found = 1'b1;
          demand_pick = row_low;
        end else if (!address_hit_high[k] && !tag_pending[row_high[3:0]]) begin
          demand_found = 1'b1;
          demand_pick = row_high;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b1;
      serve_q <= '0;
      error_q <= '0;
      demand_valid <= 1'b0;
    end else begin
      advance_q <= advance_next;
      serve_q <= serve_next;
      error_q <= error_next;
      demand_valid <= held && demand_found;
    end
  end

  always_ff @(posedge clk) begin
    demand_row <= demand_pick;
  end

  // Detect rows of one group that share a slot
  always_comb begin
    logic [11:0] distance;
    step_collision = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        distance = {1'b0, step_row[i*11 +: 11]} - {1'b0, step_row[j*11 +: 11]};
        if (step_access[i] && step_access[j]) begin
          if (((distance[3:0] == 4'd0) && (distance != 12'd0))
              || ((distance[3:0] == 4'd1) && (distance != 12'd1))
              || ((distance[3:0] == 4'd15) && (distance != 12'hfff))) begin
            step_collision = 1'b1;
          end
        end
      end
    end
  end

  // Record lanes served ahead of their group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= '0;
      errored <= '0;
      collision <= 1'b0;
    end else if (lane_enable) begin
      served <= '0;
      errored <= '0;
      collision <= step_valid && step_collision;
    end else begin
      served <= served | serving;
      errored <= errored | (serving & error_q);
    end
  end

  assign lane_read = serving & address_access & ~error_q & {LANES{address_valid}};

  // Enable only the banks that each lane's pair needs
  // The need is registered with the access, so the stall's path to the macros stays as deep as before.
  for (genvar k = 0; k < LANES; k++) begin : g_bank_read
    assign bank_read[k*4 +: 4] = {4{serving[k] && !error_q[k] && address_valid}} & address_bank_access[k*4 +: 4];
  end
  assign lane_error = errored | (serving & error_q);
  assign row_miss = miss;
  assign stall = !advance_q;

  // A miss drops every lane enable and every line-cache read in the next cycle
  assert property (@(posedge clk) disable iff (!rst_n)
                   !($past(miss) && (lane_enable || (lane_read != '0) || (bank_read != '0))));

endmodule
