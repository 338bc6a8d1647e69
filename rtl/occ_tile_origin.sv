// Displaced tile origins

module occ_tile_origin
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          clear,
  input  logic [5:0]    phase,
  input  logic [12:0]   stripe_x0,
  input  logic [13:0]   frame_width,
  input  logic [13:0]   frame_height,

  // Block under lookup
  input  logic          block_valid,
  input  vector_t [3:0] block_candidate,
  input  logic          block_level,
  input  logic [9:0]    block_x,
  input  logic [9:0]    block_y,
  output logic          block_done,

  // Lookup items, one per candidate and frame
  output logic          item_valid,
  output logic          item_frame,
  output logic          item_last,
  output logic [9:0]    item_row,
  output logic          item_two_rows,
  output logic [8:0]    item_column_even,
  output logic [8:0]    item_column_odd,
  output logic          item_present_even,
  output logic          item_present_odd,
  input  logic          item_retire
);

  // Items in flight are bounded by credits, so the pipeline never holds
  localparam int ITEM_DEPTH = 5;

  typedef struct packed {
    logic        frame;
    logic        last;
    logic [13:0] x;
    logic [12:0] y;
  } item_t;

  // Issue order: candidate 0 frame A, candidate 0 frame B, ...
  logic [2:0] item_index;
  logic [2:0] credit_count;
  logic issue;

  assign issue = block_valid && credit_count != 3'd0;
  assign block_done = issue && item_index == 3'd7;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      item_index <= '0;
    end else if (issue) begin
      item_index <= item_index + 3'd1;
    end
  end

  // Scale the candidate to full-resolution half-pels
  vector_t candidate;
  logic frame_b;
  logic signed [11:0] scaled_x;
  logic signed [11:0] scaled_y;
  logic [11:0] magnitude_x;
  logic [11:0] magnitude_y;
  logic [6:0] factor;
  logic [14:0] origin_x;
  logic [13:0] origin_y;

  assign candidate = block_candidate[item_index[2:1]];
  assign frame_b = item_index[0];
  assign scaled_x = block_level ? {candidate.x, 1'b0} : {candidate.x[10], candidate.x};
  assign scaled_y = block_level ? {candidate.y, 1'b0} : {candidate.y[10], candidate.y};
  assign magnitude_x = scaled_x[11] ? 12'(-scaled_x) : 12'(scaled_x);
  assign magnitude_y = scaled_y[11] ? 12'(-scaled_y) : 12'(scaled_y);
  assign factor = frame_b ? 7'd64 - {1'b0, phase} : {1'b0, phase};

  // Block origin; a level-1 block is sampled at its centre
  assign origin_x = {2'b00, stripe_x0} + (block_level ? {1'b0, block_x, 4'd4} : {2'b00, block_x, 3'd0});
  assign origin_y = block_level ? {block_y, 4'd4} : {1'b0, block_y, 3'd0};

  // Stage 1 registers
  logic p1_valid;
  logic p1_frame;
  logic p1_last;
  logic [11:0] p1_magnitude_x;
  logic [11:0] p1_magnitude_y;
  logic p1_subtract_x;
  logic p1_subtract_y;
  logic [6:0] p1_factor;
  logic [14:0] p1_origin_x;
  logic [13:0] p1_origin_y;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  // Frame A moves against the vector, frame B along it
  always_ff @(posedge clk) begin
    p1_frame <= frame_b;
    p1_last <= item_index == 3'd7;
    p1_magnitude_x <= magnitude_x;
    p1_magnitude_y <= magnitude_y;
    p1_subtract_x <= frame_b ? scaled_x[11] : !scaled_x[11];
    p1_subtract_y <= frame_b ? scaled_y[11] : !scaled_y[11];
    p1_factor <= factor;
    p1_origin_x <= origin_x;
    p1_origin_y <= origin_y;
  end

  // Stage 2: displacement magnitude, rounded half away from zero
  logic [10:0] shift_x;
  logic [10:0] shift_y;
  logic p2_valid;
  logic p2_frame;
  logic p2_last;
  logic [10:0] p2_shift_x;
  logic [10:0] p2_shift_y;
  logic p2_subtract_x;
  logic p2_subtract_y;
  logic [14:0] p2_origin_x;
  logic [13:0] p2_origin_y;

  assign shift_x = 11'((18'(p1_magnitude_x * p1_factor) + 18'd64) >> 7);
  assign shift_y = 11'((18'(p1_magnitude_y * p1_factor) + 18'd64) >> 7);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_frame <= p1_frame;
    p2_last <= p1_last;
    p2_shift_x <= shift_x;
    p2_shift_y <= shift_y;
    p2_subtract_x <= p1_subtract_x;
    p2_subtract_y <= p1_subtract_y;
    p2_origin_x <= p1_origin_x;
    p2_origin_y <= p1_origin_y;
  end

  // Stage 3: displaced origin clamped to the frame, into the item FIFO
  logic signed [16:0] position_x;
  logic signed [16:0] position_y;
  logic signed [16:0] limit_x;
  logic signed [16:0] limit_y;
  item_t new_item;

  assign position_x = p2_subtract_x ? 17'({2'b00, p2_origin_x} - {6'd0, p2_shift_x}) : 17'({2'b00, p2_origin_x} + {6'd0, p2_shift_x});
  assign position_y = p2_subtract_y ? 17'({3'b000, p2_origin_y} - {6'd0, p2_shift_y}) : 17'({3'b000, p2_origin_y} + {6'd0, p2_shift_y});
  assign limit_x = 17'({3'b000, frame_width} - 17'd8);
  assign limit_y = 17'({3'b000, frame_height} - 17'd8);

  always_comb begin
    new_item.frame = p2_frame;
    new_item.last = p2_last;
    if (position_x < 0) begin
      new_item.x = '0;
    end else if (position_x > limit_x) begin
      new_item.x = limit_x[13:0];
    end else begin
      new_item.x = position_x[13:0];
    end
    if (position_y < 0) begin
      new_item.y = '0;
    end else if (position_y > limit_y) begin
      new_item.y = limit_y[12:0];
    end else begin
      new_item.y = position_y[12:0];
    end
  end

  // Item FIFO
  item_t item_storage [ITEM_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] item_count;
  logic [2:0] item_count_written;
  logic [2:0] credit_count_issued;
  item_t head;

  // The retire is late, so it only selects among sums formed early
  assign item_count_written = item_count + 3'(p2_valid);
  assign credit_count_issued = credit_count - 3'(issue);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ITEM_DEPTH; entry++) begin
      if (p2_valid && write_pointer == 3'(entry)) begin
        item_storage[entry] <= new_item;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      item_count <= '0;
      credit_count <= 3'(ITEM_DEPTH);
    end else begin
      if (p2_valid) begin
        write_pointer <= (write_pointer == 3'(ITEM_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (item_retire) begin
        read_pointer <= (read_pointer == 3'(ITEM_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      item_count <= item_retire ? item_count_written - 3'd1 : item_count_written;
      credit_count <= item_retire ? credit_count_issued + 3'd1 : credit_count_issued;
    end
  end

  // Tiles of the 8x8 block at the head: one or two columns, one or two rows
  logic [9:0] first_column;

  assign head = item_storage[read_pointer];
  assign first_column = head.x[13:4];
  assign item_valid = item_count != 3'd0;
  assign item_frame = head.frame;
  assign item_last = head.last;
  assign item_row = head.y[12:3];
  assign item_two_rows = head.y[2:0] != 3'd0;
  assign item_column_odd = first_column[9:1];
  assign item_column_even = first_column[9:1] + {8'd0, first_column[0]};
  assign item_present_even = !first_column[0] || head.x[3:0] > 4'd8;
  assign item_present_odd = first_column[0] || head.x[3:0] > 4'd8;

  // Credit checks
  always_ff @(posedge clk) begin
    if (!reset && !clear) begin
      assert (!item_retire || item_valid);
      assert (!p2_valid || item_count != 3'(ITEM_DEPTH));
    end
  end

endmodule
