// Band block refiner

module occ_refiner
  import occ_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  frame_config_t         frame_config,
  input  logic                  stall_refine,

  input  logic                  pop_valid,
  output logic                  pop_ready,
  input  band_block_t           pop_block,

  input  logic [3:0][15:0]      tag_valid,
  input  logic [3:0][15:0][8:0] tag_column,
  input  logic [3:0][15:0][9:0] tag_row,
  input  logic [3:0]            fill_write_enable,
  input  logic [5:0]            fill_address,
  input  logic [255:0]          fill_data,

  output logic                  refine_release,
  output logic                  refine_done,

  output logic                  map_update_valid,
  input  logic                  map_update_ready,
  output logic [7:0]            map_update_address,
  output logic [4:0]            map_update_index,
  output logic [1:0]            map_update_label
);

  // Candidate origins
  logic candidate_valid;
  logic [1:0] candidate_number;
  logic [1:0][13:0] candidate_x;
  logic [1:0][13:0] candidate_y;
  logic load;
  logic [7:0] block_address;
  logic [4:0] block_index;
  logic [1:0] block_label;

  occ_refine_origin u_origin (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .phase          (frame_config.phase),
    .stripe_x0      (frame_config.stripe_x0),
    .frame_width    (frame_config.frame_width),
    .frame_height   (frame_config.frame_height),
    .stall          (stall_refine),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_block      (pop_block),
    .refine_release (refine_release),
    .candidate_valid  (candidate_valid),
    .candidate_number (candidate_number),
    .candidate_x      (candidate_x),
    .candidate_y      (candidate_y),
    .load             (load),
    .block_address  (block_address),
    .block_index    (block_index),
    .block_label    (block_label)
  );

  // Read schedule
  logic block_credit;
  logic block_start;
  logic block_leave;
  logic [7:0] leave_address;
  logic [4:0] leave_index;
  logic [1:0] leave_label;
  logic [3:0] read_enable;
  logic [3:0][5:0] read_address;
  logic capture;
  logic [1:0][3:0] capture_shift;
  logic [1:0] capture_left_odd;
  logic [1:0] capture_row_odd;
  logic [2:0] capture_step;
  logic [1:0] capture_candidate;

  occ_refine_schedule u_schedule (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall             (stall_refine),
    .candidate_valid   (candidate_valid),
    .candidate_number  (candidate_number),
    .candidate_x       (candidate_x),
    .candidate_y       (candidate_y),
    .load              (load),
    .block_address     (block_address),
    .block_index       (block_index),
    .block_label       (block_label),
    .block_credit      (block_credit),
    .block_start       (block_start),
    .block_leave       (block_leave),
    .leave_address     (leave_address),
    .leave_index       (leave_index),
    .leave_label       (leave_label),
    .tag_valid         (tag_valid),
    .tag_column        (tag_column),
    .tag_row           (tag_row),
    .fill_write_enable (fill_write_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .capture           (capture),
    .capture_shift     (capture_shift),
    .capture_left_odd  (capture_left_odd),
    .capture_row_odd   (capture_row_odd),
    .capture_step      (capture_step),
    .capture_candidate (capture_candidate),
    .refine_release    (refine_release)
  );

  // Tile caches (0 frame A even, 1 frame A odd, 2 frame B even, 3 frame B odd)
  wire [3:0][255:0] cache_word;

  for (genvar c = 0; c < 4; c++) begin : g_cache
    occ_sram_tile u_cache (
      .clk          (clk),
      .chip_enable  (fill_write_enable[c] || read_enable[c]),
      .write_enable (fill_write_enable[c]),
      .address      (fill_write_enable[c] ? fill_address : read_address[c]),
      .write_data   (fill_data),
      .read_data    (cache_word[c])
    );
  end

  // Aligners
  wire [1:0][63:0] low_row;
  wire [1:0][63:0] high_row;
  wire [1:0][63:0] kept_row;

  for (genvar f = 0; f < 2; f++) begin : g_aligner
    occ_aligner u_aligner (
      .clk       (clk),
      .scan_en   (scan_en),
      .capture   (capture),
      .even_word (cache_word[2*f]),
      .odd_word  (cache_word[2*f + 1]),
      .left_odd  (capture_left_odd[f]),
      .shift     (capture_shift[f]),
      .low_row   (low_row[f]),
      .high_row  (high_row[f]),
      .kept_row  (kept_row[f])
    );
  end

  // Match error
  logic sad_valid;
  logic [1:0] sad_candidate;
  logic [13:0] sad;

  occ_sad u_sad (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall             (stall_refine),
    .capture           (capture),
    .capture_step      (capture_step),
    .capture_candidate (capture_candidate),
    .capture_row_odd   (capture_row_odd),
    .low_row           (low_row),
    .high_row          (high_row),
    .kept_row          (kept_row),
    .sad_valid         (sad_valid),
    .sad_candidate     (sad_candidate),
    .sad               (sad)
  );

  // Decision and label-map update
  occ_refine_decision u_decision (
    .clk                (clk),
    .reset              (reset),
    .stall              (stall_refine),
    .sad_limit          (frame_config.sad_limit),
    .block_start        (block_start),
    .block_credit       (block_credit),
    .block_leave        (block_leave),
    .leave_address      (leave_address),
    .leave_index        (leave_index),
    .leave_label        (leave_label),
    .sad_valid          (sad_valid),
    .sad_candidate      (sad_candidate),
    .sad                (sad),
    .map_update_valid   (map_update_valid),
    .map_update_ready   (map_update_ready),
    .map_update_address (map_update_address),
    .map_update_index   (map_update_index),
    .map_update_label   (map_update_label),
    .refine_done        (refine_done)
  );

endmodule
