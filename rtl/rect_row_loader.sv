// Line-cache row loader

module rect_row_loader (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  input  logic [31:8] frame_base,
  input  logic [19:8] frame_stride,

  // Demand from the row tags
  input  logic demand_valid,
  input  logic [10:0] demand_row,

  // Rows of the current and the next cell
  input  logic current_none,
  input  logic [10:0] current_first,
  input  logic [10:0] current_last,
  input  logic next_none,
  input  logic [10:0] next_first,
  input  logic [10:0] next_last,

  // Tag table
  input  logic [15:0] tag_valid,
  input  logic [15:0] tag_pending,
  input  logic [16*11-1:0] tag_row,
  output logic allocate_valid,
  output logic [3:0] allocate_slot,
  output logic [10:0] allocate_row,
  output logic complete_valid,
  output logic [3:0] complete_slot,
  output logic complete_error,

  // Read master
  output logic fill_request_valid,
  input  logic fill_request_ready,
  output logic [31:8] fill_request_address,
  output logic [3:0] fill_request_slot,
  output logic [1:0] fill_request_burst,
  input  logic [127:0] beat_data,
  input  logic beat_error,
  input  logic fill_beat_valid,
  input  logic [3:0] fill_beat_slot,
  input  logic [1:0] fill_beat_burst,
  input  logic [3:0] fill_beat_index,

  // Line-cache write port
  output logic write,
  output logic write_parity,
  output logic [8:0] write_address,
  output logic [127:0] write_data,

  output logic idle,
  output logic event_fill
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_ADDRESS,
    LOAD_ISSUE
  } load_state_t;

  load_state_t state;
  logic [10:0] row;
  logic [3:0] slot;
  logic [1:0] burst;
  logic [31:8] row_base;

  logic scan_active;
  logic [10:0] scan_row;
  logic scan_none_q;
  logic [10:0] scan_first_q;
  logic [10:0] scan_last_q;
  logic scan_restart;

  logic [10:0] tag_row_of [16];
  logic [3:0] demand_slot;
  logic demand_take;
  logic [3:0] scan_slot;
  logic scan_present;
  logic scan_evictable;
  logic scan_take;
  logic scan_step;

  logic row_error;

  for (genvar s = 0; s < 16; s++) begin : g_tag_row
    assign tag_row_of[s] = tag_row[s*11 +: 11];
  end

  // Check the demand row against the live tags
  assign demand_slot = demand_row[3:0];
  assign demand_take = enable && (state == LOAD_IDLE) && demand_valid && !tag_pending[demand_slot]
                       && !(tag_valid[demand_slot] && (tag_row_of[demand_slot] == demand_row));

  // Prefetch only into a slot whose row neither the current nor the next cell needs
  assign scan_slot = scan_row[3:0];
  assign scan_present = (tag_valid[scan_slot] || tag_pending[scan_slot])
                        && (tag_row_of[scan_slot] == scan_row);
  assign scan_evictable = !tag_pending[scan_slot]
                          && (!tag_valid[scan_slot]
                              || !((!current_none && (tag_row_of[scan_slot] >= current_first)
                                                  && (tag_row_of[scan_slot] <= current_last))
                                   || (!next_none && (tag_row_of[scan_slot] >= next_first)
                                                  && (tag_row_of[scan_slot] <= next_last))));
  assign scan_step = enable && scan_active && (state == LOAD_IDLE) && !demand_take;
  assign scan_take = scan_step && !scan_present && scan_evictable;

  // Restart the scan when the next cell changes
  assign scan_restart = (next_none != scan_none_q) || (next_first != scan_first_q)
                        || (next_last != scan_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_none_q <= 1'b1;
      scan_first_q <= '0;
      scan_last_q <= '0;
      scan_active <= 1'b0;
      scan_row <= '0;
    end else if (!enable) begin
      scan_none_q <= 1'b1;
      scan_first_q <= '0;
      scan_last_q <= '0;
      scan_active <= 1'b0;
    end else if (scan_restart) begin
      scan_none_q <= next_none;
      scan_first_q <= next_first;
      scan_last_q <= next_last;
      scan_active <= !next_none;
      scan_row <= next_first;
    end else if (scan_step) begin
      scan_row <= scan_row + 11'd1;
      if (scan_row == scan_last_q) begin
        scan_active <= 1'b0;
      end
    end
  end

  // Allocate a slot, form the row address, issue four bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD_IDLE;
      burst <= '0;
    end else begin
      case (state)
        LOAD_IDLE: begin
          if (demand_take || scan_take) begin
            state <= LOAD_ADDRESS;
          end
        end
        LOAD_ADDRESS: begin
          state <= LOAD_ISSUE;
          burst <= '0;
        end
        default: begin
          if (fill_request_ready) begin
            burst <= burst + 2'd1;
            if (burst == 2'd3) begin
              state <= LOAD_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_IDLE) begin
      row <= demand_take ? demand_row : scan_row;
      slot <= demand_take ? demand_slot : scan_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_ADDRESS) begin
      row_base <= frame_base + ({13'd0, row} * {12'd0, frame_stride});
    end
  end

  // A slot turns pending several cycles before its first write lands, so a group
  // that passed the tag check in the allocation cycle still reads the old row.
  assign allocate_valid = demand_take || scan_take;
  assign allocate_slot = demand_take ? demand_slot : scan_slot;
  assign allocate_row = demand_take ? demand_row : scan_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_fill <= 1'b0;
    end else begin
      event_fill <= allocate_valid;
    end
  end

  assign fill_request_valid = state == LOAD_ISSUE;
  assign fill_request_address = row_base + {22'd0, burst};
  assign fill_request_slot = slot;
  assign fill_request_burst = burst;
  assign idle = state == LOAD_IDLE;

  // Write each beat to every lane copy in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      write <= fill_beat_valid;
      complete_valid <= fill_beat_valid && (fill_beat_burst == 2'd3) && (fill_beat_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_beat_valid) begin
      write_parity <= fill_beat_slot[0];
      write_address <= {fill_beat_slot[3:1], fill_beat_burst, fill_beat_index};
      write_data <= beat_data;
      complete_slot <= fill_beat_slot;
    end
  end

  // Collect error beats over the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_error <= 1'b0;
    end else if (fill_beat_valid) begin
      if ((fill_beat_burst == 2'd0) && (fill_beat_index == 4'd0)) begin
        row_error <= beat_error;
      end else begin
        row_error <= row_error || beat_error;
      end
    end
  end

  assign complete_error = row_error;

endmodule
