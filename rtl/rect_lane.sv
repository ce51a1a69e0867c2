// Pixel lane

module rect_lane (
  input  logic clk,
  input  logic rst_n,

  // Span queue
  input  logic span_push,
  input  logic [27:0] span_u,
  input  logic [27:0] span_v,
  input  logic [27:0] span_step_u,
  input  logic [27:0] span_step_v,
  input  logic [2:0] span_count,
  input  logic span_invalid,
  input  logic span_pad,
  input  logic span_cell_end,
  input  logic span_tile_end,
  output logic span_space,

  // Lock-step control
  output logic next_ready,
  input  logic load,
  input  logic enable,
  input  logic [11:0] row_limit,

  // Step register, seen by the row tags
  output logic step_valid,
  output logic step_access,
  output logic [10:0] step_row,

  // Address stage
  output logic address_valid,
  output logic address_access,
  output logic [10:0] address_row,
  output logic address_cell_end,
  output logic [35:0] bank_address,
  output logic [3:0] address_bank_access,
  output logic [2:0] address_byte,
  output logic address_word_parity,
  input  logic row_error,

  // Captured line-cache words
  output logic [2:0] read_byte,
  output logic read_word_parity,
  input  logic [1:0][15:0] pair_pixels,
  input  logic [7:0] fill_value,

  output logic pixel_valid,
  output logic pixel_present,
  output logic pixel_tile_end,
  output logic [7:0] pixel
);

  localparam int SPAN_W = 4 * 28 + 3 + 4;

  logic [SPAN_W-1:0] queue [2];
  logic [1:0] queue_count;
  logic [SPAN_W-1:0] head;
  logic pop;

  logic [27:0] head_u;
  logic [27:0] head_v;
  logic [27:0] head_step_u;
  logic [27:0] head_step_v;
  logic [2:0] head_count;
  logic head_invalid;
  logic head_pad;
  logic head_cell_end;
  logic head_tile_end;

  logic [27:0] step_u;
  logic [27:0] step_v;
  logic [27:0] delta_u;
  logic [27:0] delta_v;
  logic [1:0] remaining;
  logic invalid;
  logic pad;
  logic span_cell_end_q;
  logic span_tile_end_q;
  logic continuing;

  logic in_frame;
  logic [12:0] whole_u;
  logic [12:0] whole_v;
  logic [5:0] word_even;
  logic [5:0] word_odd;
  logic [2:0] slot_pair_even;
  logic [2:0] slot_pair_odd;

  logic straddle;
  logic [3:0] bank_need;

  logic address_present;
  logic address_tile_end;
  logic address_row_parity;
  logic [7:0] address_fraction_x;
  logic [7:0] address_fraction_y;

  logic read_valid;
  logic read_present;
  logic read_fill;
  logic read_tile_end;
  logic read_row_parity;
  logic [7:0] read_fraction_x;
  logic [7:0] read_fraction_y;

  logic capture_valid;
  logic capture_present;
  logic capture_fill;
  logic capture_tile_end;
  logic capture_row_parity;
  logic [7:0] capture_fraction_x;
  logic [7:0] capture_fraction_y;

  logic [15:0] upper_pair;
  logic [15:0] lower_pair;
  logic [7:0] p00;
  logic [7:0] p10;
  logic [7:0] p01;
  logic [7:0] p11;

  // Queue two spans
  assign head = queue[0];
  assign {head_u, head_v, head_step_u, head_step_v, head_count,
          head_invalid, head_pad, head_cell_end, head_tile_end} = head;
  assign continuing = remaining != 2'd0;
  assign next_ready = continuing || (queue_count != 2'd0);
  assign pop = load && !continuing;
  assign span_space = queue_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(span_push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (span_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
        queue[0] <= {span_u, span_v, span_step_u, span_step_v, span_count,
                     span_invalid, span_pad, span_cell_end, span_tile_end};
      end else begin
        queue[1] <= {span_u, span_v, span_step_u, span_step_v, span_count,
                     span_invalid, span_pad, span_cell_end, span_tile_end};
      end
    end
  end

  // Step the coordinates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      remaining <= '0;
    end else if (enable) begin
      step_valid <= load;
      if (load) begin
        remaining <= continuing ? remaining - 2'd1 : 2'(head_count - 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (continuing) begin
        step_u <= step_u + delta_u;
        step_v <= step_v + delta_v;
      end else begin
        step_u <= head_u;
        step_v <= head_v;
        delta_u <= head_step_u;
        delta_v <= head_step_v;
        invalid <= head_invalid;
        pad <= head_pad;
        span_cell_end_q <= head_cell_end;
        span_tile_end_q <= head_tile_end;
      end
    end
  end

  // Check that the whole 2 x 2 neighbourhood lies in the frame
  assign whole_u = step_u[27:15];
  assign whole_v = step_v[27:15];
  assign in_frame = !whole_u[12] && (whole_u[11:10] == 2'b00) && (whole_u[9:0] != 10'h3ff)
                    && !whole_v[12] && !whole_v[11] && !row_limit[11] && (whole_v[10:0] <= row_limit[10:0]);
  assign step_access = step_valid && !pad && !invalid && in_frame;
  assign step_row = whole_v[10:0];

  // Form the bank addresses, k = 2 * row parity + word parity
  assign word_odd = step_u[24:19];
  assign word_even = step_u[24:19] + {5'd0, step_u[18]};
  assign slot_pair_odd = step_v[18:16];
  assign slot_pair_even = step_v[18:16] + {2'd0, step_v[15]};

  // Read the other word's bank only when the pair straddles a word
  // Both row parities are always needed, since rows y and y + 1 differ in parity.
  assign straddle = step_u[17:15] == 3'd7;
  assign bank_need = {2{step_u[18] || straddle, !step_u[18] || straddle}};

  // Register the address stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (enable) begin
      address_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_access <= step_access;
      address_bank_access <= {4{step_access}} & bank_need;
      address_present <= !pad;
      address_row <= step_row;
      address_cell_end <= span_cell_end_q && !continuing;
      address_tile_end <= span_tile_end_q && !continuing;
      bank_address <= {slot_pair_odd, word_odd, slot_pair_odd, word_even,
                       slot_pair_even, word_odd, slot_pair_even, word_even};
      address_byte <= step_u[17:15];
      address_word_parity <= step_u[18];
      address_row_parity <= step_v[15];
      address_fraction_x <= step_u[14:7];
      address_fraction_y <= step_v[14:7];
    end
  end

  // Carry the group through the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enable && address_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_present <= address_present;
    read_fill <= !address_access || row_error;
    read_tile_end <= address_tile_end;
    read_byte <= address_byte;
    read_word_parity <= address_word_parity;
    read_row_parity <= address_row_parity;
    read_fraction_x <= address_fraction_x;
    read_fraction_y <= address_fraction_y;
  end

  // Align the group with the captured words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_present <= read_present;
    capture_fill <= read_fill;
    capture_tile_end <= read_tile_end;
    capture_row_parity <= read_row_parity;
    capture_fraction_x <= read_fraction_x;
    capture_fraction_y <= read_fraction_y;
  end

  // Select the 2 x 2 neighbourhood
  assign upper_pair = pair_pixels[capture_row_parity];
  assign lower_pair = pair_pixels[!capture_row_parity];
  assign p00 = upper_pair[7:0];
  assign p10 = upper_pair[15:8];
  assign p01 = lower_pair[7:0];
  assign p11 = lower_pair[15:8];

  rect_bilinear u_bilinear (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(capture_valid),
    .in_present(capture_present),
    .in_fill(capture_fill),
    .in_tile_end(capture_tile_end),
    .p00(p00),
    .p10(p10),
    .p01(p01),
    .p11(p11),
    .fraction_x(capture_fraction_x),
    .fraction_y(capture_fraction_y),
    .fill_value(fill_value),
    .out_valid(pixel_valid),
    .out_present(pixel_present),
    .out_tile_end(pixel_tile_end),
    .out_pixel(pixel)
  );

endmodule
