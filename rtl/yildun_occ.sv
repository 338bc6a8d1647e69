// Yildun-OCC occlusion classifier

module yildun_occ
  import occ_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [31:0]  lbl_data,
  output logic         lbl_last,
  output logic         lbl_valid,
  input  logic         lbl_ready,

  input  logic [287:0] pix_in,
  output logic [287:0] pix_out,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         cfg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic core_reset;
  logic cfg_reset;

  occ_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  occ_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .reset_n   (cfg_rst_n),
    .test_mode (test_mode),
    .reset     (cfg_reset)
  );

  // Configuration and frame control
  frame_config_t register_config;
  frame_config_t frame_config;
  logic start_toggle;
  logic done_toggle;
  logic core_busy;
  logic axi_error_toggle;
  logic [31:0] cycle_count;
  logic [31:0] band_block_count;
  logic [31:0] tile_fetch_count;
  logic frame_start;
  logic frame_done;
  logic tile_fetch_event;
  logic axi_error_event;
  logic refine_done;

  occ_config u_config (
    .cfg_clk          (cfg_clk),
    .cfg_reset        (cfg_reset),
    .core_reset       (core_reset),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (cfg_irq),
    .register_config  (register_config),
    .start_toggle     (start_toggle),
    .done_toggle      (done_toggle),
    .core_busy        (core_busy),
    .axi_error_toggle (axi_error_toggle),
    .cycle_count      (cycle_count),
    .band_block_count (band_block_count),
    .tile_fetch_count (tile_fetch_count)
  );

  occ_frame u_frame (
    .clk              (clk),
    .reset            (core_reset),
    .cfg_reset        (cfg_reset),
    .scan_en          (scan_en),
    .register_config  (register_config),
    .start_toggle     (start_toggle),
    .done_toggle      (done_toggle),
    .busy             (core_busy),
    .frame_config     (frame_config),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .refine_done      (refine_done),
    .tile_fetch_event (tile_fetch_event),
    .axi_error_event  (axi_error_event),
    .axi_error_toggle (axi_error_toggle),
    .cycle_count      (cycle_count),
    .band_block_count (band_block_count),
    .tile_fetch_count (tile_fetch_count)
  );

  // Global stall copies
  logic tile_miss_next;
  logic output_almost_full_next;
  logic stall_fetch;
  logic [LANES-1:0] stall_lane;
  logic stall_band;
  logic stall_refine;
  logic stall_output;

  occ_stall #(
    .LANES (LANES)
  ) u_stall (
    .clk                     (clk),
    .reset                   (core_reset),
    .tile_miss_next          (tile_miss_next),
    .output_almost_full_next (output_almost_full_next),
    .stall_fetch             (stall_fetch),
    .stall_lane              (stall_lane),
    .stall_band              (stall_band),
    .stall_refine            (stall_refine),
    .stall_output            (stall_output)
  );

  // Fetcher
  logic [3:0] row_write_enable;
  logic [7:0] row_write_address;
  logic [127:0] row_write_data;
  logic task_valid;
  logic task_ready;
  logic [1:0] task_level;
  logic [9:0] task_row;
  logic [2:0][1:0] task_buffer;
  logic [9:0] task_width;
  logic [9:0] task_height;
  logic row_done;
  logic insert_valid;
  logic insert_ready;
  band_block_t insert_block;
  logic list_almost_full;
  logic pop_valid;
  logic pop_ready;
  band_block_t pop_block;
  logic refine_release;
  logic [3:0][15:0] tag_valid;
  logic [3:0][15:0][8:0] tag_column;
  logic [3:0][15:0][9:0] tag_row;
  logic [3:0] fill_write_enable;
  logic [5:0] fill_address;
  logic [255:0] fill_data;
  logic final_row_valid;
  logic final_row_ready;
  logic [9:0] final_row;
  logic row_sent;

  occ_fetcher u_fetcher (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_config      (frame_config),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .row_write_enable  (row_write_enable),
    .row_write_address (row_write_address),
    .row_write_data    (row_write_data),
    .task_valid        (task_valid),
    .task_ready        (task_ready),
    .task_level        (task_level),
    .task_row          (task_row),
    .task_buffer       (task_buffer),
    .task_width        (task_width),
    .task_height       (task_height),
    .row_done          (row_done),
    .insert_valid      (insert_valid),
    .insert_ready      (insert_ready),
    .insert_block      (insert_block),
    .list_almost_full  (list_almost_full),
    .stall_fetch       (stall_fetch),
    .pop_valid         (pop_valid),
    .pop_ready         (pop_ready),
    .pop_block         (pop_block),
    .refine_release    (refine_release),
    .refine_done       (refine_done),
    .tag_valid         (tag_valid),
    .tag_column        (tag_column),
    .tag_row           (tag_row),
    .fill_write_enable (fill_write_enable),
    .fill_address      (fill_address),
    .fill_data         (fill_data),
    .tile_miss_next    (tile_miss_next),
    .final_row_valid   (final_row_valid),
    .final_row_ready   (final_row_ready),
    .final_row         (final_row),
    .row_sent          (row_sent),
    .tile_fetch_event  (tile_fetch_event),
    .axi_error_event   (axi_error_event)
  );

  // Row buffers
  logic [3:0] row_read_enable;
  logic [7:0] row_read_address;
  logic [3:0][127:0] row_read_data;

  occ_row_buffers u_row_buffers (
    .clk           (clk),
    .write_enable  (row_write_enable),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read_enable),
    .read_address  (row_read_address),
    .read_data     (row_read_data)
  );

  // Classifier lanes and band marker
  logic map_write_valid;
  logic map_write_ready;
  logic [7:0] map_write_address;
  logic [63:0] map_write_data;
  logic map_band_read_valid;
  logic map_band_read_ready;
  logic [7:0] map_band_read_address;
  logic map_band_read_data_valid;
  logic [63:0] map_band_read_data;

  occ_classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .frame_config          (frame_config),
    .stall_lane            (stall_lane),
    .stall_band            (stall_band),
    .task_valid            (task_valid),
    .task_ready            (task_ready),
    .task_level            (task_level),
    .task_row              (task_row),
    .task_buffer           (task_buffer),
    .task_width            (task_width),
    .task_height           (task_height),
    .row_done              (row_done),
    .row_read_enable       (row_read_enable),
    .row_read_address      (row_read_address),
    .row_read_data         (row_read_data),
    .map_write_valid       (map_write_valid),
    .map_write_ready       (map_write_ready),
    .map_write_address     (map_write_address),
    .map_write_data        (map_write_data),
    .map_read_valid        (map_band_read_valid),
    .map_read_ready        (map_band_read_ready),
    .map_read_address      (map_band_read_address),
    .map_read_data_valid   (map_band_read_data_valid),
    .map_read_data         (map_band_read_data),
    .insert_valid          (insert_valid),
    .insert_ready          (insert_ready),
    .insert_block          (insert_block),
    .list_almost_full      (list_almost_full)
  );

  // Refiner
  logic map_update_valid;
  logic map_update_ready;
  logic [7:0] map_update_address;
  logic [4:0] map_update_index;
  logic [1:0] map_update_label;

  occ_refiner u_refiner (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .frame_config       (frame_config),
    .stall_refine       (stall_refine),
    .pop_valid          (pop_valid),
    .pop_ready          (pop_ready),
    .pop_block          (pop_block),
    .tag_valid          (tag_valid),
    .tag_column         (tag_column),
    .tag_row            (tag_row),
    .fill_write_enable  (fill_write_enable),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .refine_release     (refine_release),
    .refine_done        (refine_done),
    .map_update_valid   (map_update_valid),
    .map_update_ready   (map_update_ready),
    .map_update_address (map_update_address),
    .map_update_index   (map_update_index),
    .map_update_label   (map_update_label)
  );

  // Label map
  logic map_output_read_valid;
  logic map_output_read_ready;
  logic [7:0] map_output_read_address;
  logic map_output_read_data_valid;
  logic [63:0] map_output_read_data;

  occ_label_map u_label_map (
    .clk                    (clk),
    .reset                  (core_reset),
    .output_read_valid      (map_output_read_valid),
    .output_read_ready      (map_output_read_ready),
    .output_read_address    (map_output_read_address),
    .output_read_data_valid (map_output_read_data_valid),
    .output_read_data       (map_output_read_data),
    .update_valid           (map_update_valid),
    .update_ready           (map_update_ready),
    .update_address         (map_update_address),
    .update_index           (map_update_index),
    .update_label           (map_update_label),
    .band_read_valid        (map_band_read_valid),
    .band_read_ready        (map_band_read_ready),
    .band_read_address      (map_band_read_address),
    .band_read_data_valid   (map_band_read_data_valid),
    .band_read_data         (map_band_read_data),
    .write_valid            (map_write_valid),
    .write_ready            (map_write_ready),
    .write_address          (map_write_address),
    .write_data             (map_write_data)
  );

  // Label output
  occ_label_output u_label_output (
    .clk                     (clk),
    .reset                   (core_reset),
    .frame_start             (frame_start),
    .frame_config            (frame_config),
    .stall_output            (stall_output),
    .final_row_valid         (final_row_valid),
    .final_row_ready         (final_row_ready),
    .final_row               (final_row),
    .row_sent                (row_sent),
    .map_read_valid          (map_output_read_valid),
    .map_read_ready          (map_output_read_ready),
    .map_read_address        (map_output_read_address),
    .map_read_data_valid     (map_output_read_data_valid),
    .map_read_data           (map_output_read_data),
    .output_almost_full_next (output_almost_full_next),
    .frame_done              (frame_done),
    .lbl_data                (lbl_data),
    .lbl_last                (lbl_last),
    .lbl_valid               (lbl_valid),
    .lbl_ready               (lbl_ready)
  );

  // Pass-through bus
  occ_passthrough u_passthrough (
    .clk     (clk),
    .pix_in  (pix_in),
    .pix_out (pix_out)
  );

  // Scan outputs, stitched after synthesis
  assign scan_out = '0;

endmodule
