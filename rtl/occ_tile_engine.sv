// Tile engine of the fetcher

module occ_tile_engine
  import occ_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  frame_start,
  input  frame_config_t         frame_config,

  // Work list
  input  logic                  insert_valid,
  output logic                  insert_ready,
  input  band_block_t           insert_block,
  output logic                  list_almost_full,
  output logic                  list_empty,
  input  logic                  stall_fetch,
  output logic                  pop_valid,
  input  logic                  pop_ready,
  output band_block_t           pop_block,
  input  logic                  refine_release,
  input  logic                  refine_done,
  output logic                  tile_miss_next,

  // Tags and cache fills
  output logic [3:0][15:0]      tag_valid,
  output logic [3:0][15:0][8:0] tag_column,
  output logic [3:0][15:0][9:0] tag_row,
  output logic [3:0]            fill_write_enable,
  output logic [5:0]            fill_address,
  output logic [255:0]          fill_data,

  // Tile bursts
  output logic                  tile_request_valid,
  input  logic                  tile_request_ready,
  output logic [39:0]           tile_request_address,
  input  logic                  tile_beat_valid,
  input  logic [255:0]          tile_beat_data
);

  // Work list
  logic lookup_valid;
  band_block_t lookup_block;
  logic lookup_taken;
  logic complete_valid;
  logic [3:0][15:0] complete_mask;
  logic [3:0][15:0] filled;
  logic [3:0][15:0] list_pinned;

  occ_work_list u_work_list (
    .clk              (clk),
    .reset            (reset),
    .clear            (frame_start),
    .scan_en          (scan_en),
    .insert_valid     (insert_valid),
    .insert_ready     (insert_ready),
    .insert_block     (insert_block),
    .list_almost_full (list_almost_full),
    .list_empty       (list_empty),
    .lookup_valid     (lookup_valid),
    .lookup_block     (lookup_block),
    .lookup_taken     (lookup_taken),
    .complete_valid   (complete_valid),
    .complete_mask    (complete_mask),
    .filled           (filled),
    .stall_fetch      (stall_fetch),
    .pop_valid        (pop_valid),
    .pop_ready        (pop_ready),
    .pop_block        (pop_block),
    .refine_release   (refine_release),
    .tile_miss_next   (tile_miss_next),
    .list_pinned      (list_pinned)
  );

  // Displaced origins
  logic item_valid;
  logic item_frame;
  logic item_last;
  logic [9:0] item_row;
  logic item_two_rows;
  logic [8:0] item_column_even;
  logic [8:0] item_column_odd;
  logic item_present_even;
  logic item_present_odd;
  logic item_retire;

  occ_tile_origin u_origin (
    .clk               (clk),
    .reset             (reset),
    .clear             (frame_start),
    .phase             (frame_config.phase),
    .stripe_x0         (frame_config.stripe_x0),
    .frame_width       (frame_config.frame_width),
    .frame_height      (frame_config.frame_height),
    .block_valid       (lookup_valid),
    .block_candidate   (lookup_block.candidate),
    .block_level       (lookup_block.level),
    .block_x           (lookup_block.x),
    .block_y           (lookup_block.y),
    .block_done        (lookup_taken),
    .item_valid        (item_valid),
    .item_frame        (item_frame),
    .item_last         (item_last),
    .item_row          (item_row),
    .item_two_rows     (item_two_rows),
    .item_column_even  (item_column_even),
    .item_column_odd   (item_column_odd),
    .item_present_even (item_present_even),
    .item_present_odd  (item_present_odd),
    .item_retire       (item_retire)
  );

  // Tag lookup
  logic [3:0][15:0] pinned;
  logic fill_done;
  logic [1:0] fill_done_cache;
  logic [3:0] fill_done_slot;
  logic request_room_one;
  logic request_room_two;
  logic fill_room_one;
  logic fill_room_two;
  logic push_first;
  logic push_second;
  logic push_frame;
  logic [9:0] push_row;
  logic [1:0] first_cache;
  logic [3:0] first_slot;
  logic [9:0] first_tile_column;
  logic [3:0] second_slot;
  logic [9:0] second_tile_column;

  occ_tile_lookup u_lookup (
    .clk                (clk),
    .reset              (reset),
    .clear              (frame_start),
    .scan_en            (scan_en),
    .item_valid         (item_valid),
    .item_frame         (item_frame),
    .item_last          (item_last),
    .item_row           (item_row),
    .item_two_rows      (item_two_rows),
    .item_column_even   (item_column_even),
    .item_column_odd    (item_column_odd),
    .item_present_even  (item_present_even),
    .item_present_odd   (item_present_odd),
    .item_retire        (item_retire),
    .list_pinned        (list_pinned),
    .pinned             (pinned),
    .fill_done          (fill_done),
    .fill_done_cache    (fill_done_cache),
    .fill_done_slot     (fill_done_slot),
    .filled             (filled),
    .complete_valid     (complete_valid),
    .complete_mask      (complete_mask),
    .room_one           (request_room_one && fill_room_one),
    .room_two           (request_room_two && fill_room_two),
    .push_first         (push_first),
    .push_second        (push_second),
    .push_frame         (push_frame),
    .push_row           (push_row),
    .first_cache        (first_cache),
    .first_slot         (first_slot),
    .first_tile_column  (first_tile_column),
    .second_slot        (second_slot),
    .second_tile_column (second_tile_column),
    .tag_valid          (tag_valid),
    .tag_column         (tag_column),
    .tag_row            (tag_row)
  );

  // Tile requests toward AR
  occ_tile_request u_request (
    .clk                  (clk),
    .reset                (reset),
    .clear                (frame_start),
    .base_a               (frame_config.luma_base_a[39:8]),
    .base_b               (frame_config.luma_base_b[39:8]),
    .pitch                (frame_config.luma_pitch[23:8]),
    .push_first           (push_first),
    .push_second          (push_second),
    .push_frame           (push_frame),
    .push_row             (push_row),
    .first_tile_column    (first_tile_column),
    .second_tile_column   (second_tile_column),
    .room_one             (request_room_one),
    .room_two             (request_room_two),
    .tile_request_valid   (tile_request_valid),
    .tile_request_ready   (tile_request_ready),
    .tile_request_address (tile_request_address)
  );

  // Cache fills in request order
  occ_tile_fill u_fill (
    .clk               (clk),
    .reset             (reset),
    .clear             (frame_start),
    .scan_en           (scan_en),
    .push_first        (push_first),
    .push_second       (push_second),
    .first_cache       (first_cache),
    .first_slot        (first_slot),
    .second_cache      ({push_frame, 1'b1}),
    .second_slot       (second_slot),
    .room_one          (fill_room_one),
    .room_two          (fill_room_two),
    .tile_beat_valid   (tile_beat_valid),
    .tile_beat_data    (tile_beat_data),
    .fill_write_enable (fill_write_enable),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .fill_done         (fill_done),
    .fill_done_cache   (fill_done_cache),
    .fill_done_slot    (fill_done_slot)
  );

  // A fill only goes to a pinned slot
  logic [3:0][15:0] fill_slot;

  for (genvar cache = 0; cache < 4; cache++) begin : g_fill_slot
    assign fill_slot[cache] = fill_write_enable[cache] ? 16'd1 << fill_address[5:2] : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset && !frame_start) begin
      assert ((fill_slot & ~pinned) == '0);
    end
  end

endmodule
