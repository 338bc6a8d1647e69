// Fetcher

module occ_fetcher
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   frame_start,
  input  frame_config_t          frame_config,

  // AXI4 read master
  output logic [1:0]             m_axi_arid,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [1:0]             m_axi_rid,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  // Bursts are counted, so rlast is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  // Row buffer writes
  output logic [3:0]             row_write_enable,
  output logic [7:0]             row_write_address,
  output logic [127:0]           row_write_data,

  // Row tasks
  output logic                   task_valid,
  input  logic                   task_ready,
  output logic [1:0]             task_level,
  output logic [9:0]             task_row,
  output logic [2:0][1:0]        task_buffer,
  output logic [9:0]             task_width,
  output logic [9:0]             task_height,
  input  logic                   row_done,

  // Work list
  input  logic                   insert_valid,
  output logic                   insert_ready,
  input  band_block_t            insert_block,
  output logic                   list_almost_full,
  input  logic                   stall_fetch,
  output logic                   pop_valid,
  input  logic                   pop_ready,
  output band_block_t            pop_block,
  input  logic                   refine_release,
  input  logic                   refine_done,

  // Tile tags and fills
  output logic [3:0][15:0]       tag_valid,
  output logic [3:0][15:0][8:0]  tag_column,
  output logic [3:0][15:0][9:0]  tag_row,
  output logic [3:0]             fill_write_enable,
  output logic [5:0]             fill_address,
  output logic [255:0]           fill_data,
  output logic                   tile_miss_next,

  // Level-0 rows out
  output logic                   final_row_valid,
  input  logic                   final_row_ready,
  output logic [9:0]             final_row,
  input  logic                   row_sent,

  // Frame counter events
  output logic                   tile_fetch_event,
  output logic                   axi_error_event
);

  // Read master links
  logic vector_request_valid;
  logic vector_request_ready;
  logic [39:0] vector_request_address;
  logic [3:0] vector_request_length;
  logic vector_beat_valid;
  logic [255:0] vector_beat_data;
  logic vector_burst_done;
  logic tile_request_valid;
  logic tile_request_ready;
  logic [39:0] tile_request_address;
  logic tile_beat_valid;
  logic [255:0] tile_beat_data;

  // Row fetch links
  logic fetch_valid;
  logic fetch_ready;
  logic [1:0] fetch_level;
  logic [9:0] fetch_row;
  logic [1:0] fetch_buffer;
  logic [9:0] fetch_width;
  logic [3:0] row_complete;
  logic [2:0][30:0] row_base;
  logic [2:0][14:0] row_pitch;

  // Unused list status
  /* verilator lint_off UNUSEDSIGNAL */
  logic list_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  // Vector rows in 512-byte units
  assign row_base[0] = frame_config.vector_base_l0[39:9];
  assign row_base[1] = frame_config.vector_base_l1[39:9];
  assign row_base[2] = frame_config.vector_base_l2[39:9];
  assign row_pitch[0] = frame_config.vector_pitch_l0[23:9];
  assign row_pitch[1] = frame_config.vector_pitch_l1[23:9];
  assign row_pitch[2] = frame_config.vector_pitch_l2[23:9];

  occ_axi_read u_axi_read (
    .clk                    (clk),
    .reset                  (reset),
    .m_axi_arid             (m_axi_arid),
    .m_axi_araddr           (m_axi_araddr),
    .m_axi_arlen            (m_axi_arlen),
    .m_axi_arvalid          (m_axi_arvalid),
    .m_axi_arready          (m_axi_arready),
    .m_axi_rid              (m_axi_rid),
    .m_axi_rdata            (m_axi_rdata),
    .m_axi_rresp            (m_axi_rresp),
    .m_axi_rvalid           (m_axi_rvalid),
    .m_axi_rready           (m_axi_rready),
    .vector_request_valid   (vector_request_valid),
    .vector_request_ready   (vector_request_ready),
    .vector_request_address (vector_request_address),
    .vector_request_length  (vector_request_length),
    .vector_beat_valid      (vector_beat_valid),
    .vector_beat_data       (vector_beat_data),
    .vector_burst_done      (vector_burst_done),
    .tile_request_valid     (tile_request_valid),
    .tile_request_ready     (tile_request_ready),
    .tile_request_address   (tile_request_address),
    .tile_beat_valid        (tile_beat_valid),
    .tile_beat_data         (tile_beat_data),
    .tile_fetch_event       (tile_fetch_event),
    .axi_error_event        (axi_error_event)
  );

  occ_vector_fill u_vector_fill (
    .clk                    (clk),
    .reset                  (reset),
    .frame_start            (frame_start),
    .row_base               (row_base),
    .row_pitch              (row_pitch),
    .fetch_valid            (fetch_valid),
    .fetch_ready            (fetch_ready),
    .fetch_level            (fetch_level),
    .fetch_row              (fetch_row),
    .fetch_buffer           (fetch_buffer),
    .fetch_width            (fetch_width),
    .vector_request_valid   (vector_request_valid),
    .vector_request_ready   (vector_request_ready),
    .vector_request_address (vector_request_address),
    .vector_request_length  (vector_request_length),
    .vector_beat_valid      (vector_beat_valid),
    .vector_beat_data       (vector_beat_data),
    .vector_burst_done      (vector_burst_done),
    .row_write_enable       (row_write_enable),
    .row_write_address      (row_write_address),
    .row_write_data         (row_write_data),
    .row_complete           (row_complete)
  );

  occ_row_schedule u_row_schedule (
    .clk             (clk),
    .reset           (reset),
    .frame_start     (frame_start),
    .frame_width     (frame_config.width_blocks),
    .frame_height    (frame_config.height_blocks),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_level     (fetch_level),
    .fetch_row       (fetch_row),
    .fetch_buffer    (fetch_buffer),
    .fetch_width     (fetch_width),
    .row_complete    (row_complete),
    .task_valid      (task_valid),
    .task_ready      (task_ready),
    .task_level      (task_level),
    .task_row        (task_row),
    .task_buffer     (task_buffer),
    .task_width      (task_width),
    .task_height     (task_height),
    .row_done        (row_done),
    .insert_accept   (insert_valid && insert_ready),
    .refine_done     (refine_done),
    .final_row_valid (final_row_valid),
    .final_row_ready (final_row_ready),
    .final_row       (final_row),
    .row_sent        (row_sent)
  );

  occ_tile_engine u_tile_engine (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_config         (frame_config),
    .insert_valid         (insert_valid),
    .insert_ready         (insert_ready),
    .insert_block         (insert_block),
    .list_almost_full     (list_almost_full),
    .stall_fetch          (stall_fetch),
    .pop_valid            (pop_valid),
    .pop_ready            (pop_ready),
    .pop_block            (pop_block),
    .refine_release       (refine_release),
    .refine_done          (refine_done),
    .tag_valid            (tag_valid),
    .tag_column           (tag_column),
    .tag_row              (tag_row),
    .fill_write_enable    (fill_write_enable),
    .fill_address         (fill_address),
    .fill_data            (fill_data),
    .tile_miss_next       (tile_miss_next),
    .tile_request_valid   (tile_request_valid),
    .tile_request_ready   (tile_request_ready),
    .tile_request_address (tile_request_address),
    .tile_beat_valid      (tile_beat_valid),
    .tile_beat_data       (tile_beat_data),
    .list_empty           (list_empty)
  );

endmodule
