// Tile cache fill

module occ_tile_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         scan_en,

  // Slots of the requested tiles, in request order
  input  logic         push_first,
  input  logic         push_second,
  input  logic [1:0]   first_cache,
  input  logic [3:0]   first_slot,
  input  logic [1:0]   second_cache,
  input  logic [3:0]   second_slot,
  output logic         room_one,
  output logic         room_two,

  // Tile beats, eight per tile
  input  logic         tile_beat_valid,
  input  logic [255:0] tile_beat_data,

  // Cache writes
  output logic [3:0]   fill_write_enable,
  output logic [5:0]   fill_address,
  output logic [255:0] fill_data,
  output logic         fill_done,
  output logic [1:0]   fill_done_cache,
  output logic [3:0]   fill_done_slot
);

  // Fill order of cache and slot
  logic pending_valid;
  logic [5:0] pending_head;
  logic tile_end;

  occ_tile_queue #(
    .WIDTH        (6),
    .POINTER_BITS (5)
  ) u_pending (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_first  (push_first),
    .push_second (push_second),
    .data_first  ({first_cache, first_slot}),
    .data_second ({second_cache, second_slot}),
    .pop         (tile_end),
    .head_valid  (pending_valid),
    .head_data   (pending_head),
    .room_one    (room_one),
    .room_two    (room_two)
  );

  // Upper 8 bits of each 10-bit sample
  logic [127:0] beat_row;

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      beat_row[8*pixel+:8] = tile_beat_data[16*pixel+2+:8];
    end
  end

  // Beat count within the tile
  logic [2:0] beat_index;
  logic odd_beat;

  assign odd_beat = tile_beat_valid && beat_index[0];
  assign tile_end = tile_beat_valid && beat_index == 3'd7;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      beat_index <= '0;
    end else if (tile_beat_valid) begin
      beat_index <= beat_index + 3'd1;
    end
  end

  // Even row waits for its odd partner; the word is written the cycle after
  logic [127:0] even_row;
  logic [127:0] odd_row;
  logic last_word;
  logic even_clock;
  logic odd_clock;

  occ_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (tile_beat_valid && !beat_index[0]),
    .scan_en   (scan_en),
    .gated_clk (even_clock)
  );

  occ_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_beat),
    .scan_en   (scan_en),
    .gated_clk (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_row <= beat_row;
  end

  always_ff @(posedge odd_clock) begin
    odd_row <= beat_row;
    fill_address <= {pending_head[3:0], beat_index[2:1]};
    last_word <= beat_index[2:1] == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fill_write_enable <= '0;
    end else begin
      for (int cache = 0; cache < 4; cache++) begin
        fill_write_enable[cache] <= odd_beat && pending_head[5:4] == 2'(cache);
      end
    end
  end

  // The next even beat loads even_row at the write edge, after the macro samples it
  assign fill_data = {odd_row, even_row};

  // Slot filled with its last word
  logic [1:0] write_cache;

  always_comb begin
    write_cache = '0;
    for (int cache = 0; cache < 4; cache++) begin
      if (fill_write_enable[cache]) begin
        write_cache = write_cache | 2'(cache);
      end
    end
  end

  assign fill_done = fill_write_enable != '0 && last_word;
  assign fill_done_cache = write_cache;
  assign fill_done_slot = fill_address[5:2];

  // Every beat belongs to a requested tile
  always_ff @(posedge clk) begin
    if (!reset && !clear) begin
      assert (!tile_beat_valid || pending_valid);
    end
  end

endmodule
