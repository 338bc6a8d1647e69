// Classifier and band marker

module occ_classifier
  import occ_pkg::*;
  import occ_class_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  frame_config_t     frame_config,
  input  logic [LANES-1:0]  stall_lane,
  input  logic              stall_band,
  input  logic              task_valid,
  output logic              task_ready,
  input  logic [1:0]        task_level,
  input  logic [9:0]        task_row,
  input  logic [2:0][1:0]   task_buffer,
  input  logic [9:0]        task_width,
  input  logic [9:0]        task_height,
  output logic              row_done,
  output logic [3:0]        row_read_enable,
  output logic [7:0]        row_read_address,
  input  logic [3:0][127:0] row_read_data,
  output logic              map_write_valid,
  input  logic              map_write_ready,
  output logic [7:0]        map_write_address,
  output logic [63:0]       map_write_data,
  output logic              map_read_valid,
  input  logic              map_read_ready,
  output logic [7:0]        map_read_address,
  input  logic              map_read_data_valid,
  input  logic [63:0]       map_read_data,
  output logic              insert_valid,
  input  logic              insert_ready,
  output band_block_t       insert_block,
  input  logic              list_almost_full
);

  localparam int FIFO_POINTER_BITS = 2;
  localparam int FIFO_DEPTH = 1 << FIFO_POINTER_BITS;

  // Find hit thresholds for the phase
  logic threshold_ready;
  threshold_t [1:0][3:0] threshold;

  occ_class_threshold u_threshold (
    .clk       (clk),
    .reset     (reset),
    .phase     (frame_config.phase),
    .ready     (threshold_ready),
    .threshold (threshold)
  );

  // Register the task
  logic active;
  logic [1:0] level;
  logic [9:0] row;
  logic [2:0][1:0] buffer;
  logic [9:0] width;
  logic [9:0] group_count;
  logic task_accept;
  logic [9:0] task_group_count;

  assign task_ready = !active && !reset && threshold_ready;
  assign task_accept = task_valid && task_ready;
  assign task_group_count = (LANES == 2) ? (task_width + 10'd1) >> 1 : task_width;

  always_ff @(posedge clk) begin
    if (task_accept) begin
      level <= task_level;
      row <= task_row;
      buffer <= task_buffer;
      width <= task_width;
      group_count <= task_group_count;
    end
  end

  // Issue slots
  // A slot starts LANES columns. The slot after the last group reads nothing and only moves that
  // group into the lanes.
  logic [9:0] slot;
  logic [9:0] column;
  logic [4:0] next_column;
  logic flush;
  logic last_group;
  logic closing;
  logic next_last_group;
  logic next_closing;
  logic issue_finished;
  logic [LANES-1:0] band;
  logic band_ready;
  lane_control_t [LANES-1:0] issue_control;

  assign column = 10'(slot * LANES);
  assign next_column = column[4:0] + 5'(LANES);
  assign next_last_group = (slot + 10'd2 == group_count);

  if (LANES == 2) begin : g_closing_pair
    assign next_closing = next_last_group || (next_column[4:1] == 4'd15);
  end else begin : g_closing_single
    assign next_closing = next_last_group || (next_column[4:0] == 5'd31);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue_control
    assign issue_control[lane].x = column + 10'(lane);
    assign issue_control[lane].in_level = (issue_control[lane].x < width);
    assign issue_control[lane].band = band[lane];
    assign issue_control[lane].closing = closing;
    assign issue_control[lane].last = last_group;
  end

  // Check room for blocks in flight
  logic [LANES-1:0][FIFO_POINTER_BITS:0] reserved;
  logic [1:0] closing_in_flight;
  logic [1:0] write_count;
  logic fifo_room;
  logic write_room;
  logic list_room;
  logic issue;

  always_comb begin
    fifo_room = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (band[lane] && reserved[lane] == (FIFO_POINTER_BITS + 1)'(FIFO_DEPTH)) begin
        fifo_room = 1'b0;
      end
    end
  end

  // Two closing groups can follow each other (a word boundary, then the row's last group), and
  // the first leaves the window only after the second is issued, so two label words need room.
  assign write_room = !closing || (2'(write_count + closing_in_flight) < 2'd2);
  assign list_room = !(list_almost_full && band != '0);
  assign issue = active && !issue_finished && !stall_band
              && (flush || (band_ready && fifo_room && write_room && list_room));

  // Mark the band
  logic marker_read_valid;
  logic marker_read_ready;
  logic [7:0] marker_read_address;

  occ_band_marker #(
    .LANES (LANES)
  ) u_band_marker (
    .clk                 (clk),
    .reset               (reset),
    .start               (task_accept),
    .task_level          (task_level),
    .task_row            (task_row),
    .task_width          (task_width),
    .task_height         (task_height),
    .pop                 (issue && !flush),
    .ready               (band_ready),
    .band                (band),
    .map_read_valid      (marker_read_valid),
    .map_read_ready      (marker_read_ready),
    .map_read_address    (marker_read_address),
    .map_read_data_valid (map_read_data_valid),
    .map_read_data       (map_read_data)
  );

  // Build the window
  logic lane_valid;
  neighbourhood_t [LANES-1:0] lane_neighbourhood;
  lane_control_t [LANES-1:0] lane_control;

  occ_window #(
    .LANES (LANES)
  ) u_window (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .stall              (stall_band),
    .threshold          (threshold),
    .buffer             (buffer),
    .issue              (issue),
    .issue_first        (slot == 10'd0),
    .issue_flush        (flush),
    .issue_control      (issue_control),
    .row_read_enable    (row_read_enable),
    .row_read_address   (row_read_address),
    .row_read_data      (row_read_data),
    .lane_valid         (lane_valid),
    .lane_neighbourhood (lane_neighbourhood),
    .lane_control       (lane_control)
  );

  // Classify in the lanes
  logic [LANES-1:0] result_valid;
  lane_result_t [LANES-1:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    occ_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .stall            (stall_lane[lane]),
      .error_limit      (frame_config.error_limit),
      .in_valid         (lane_valid),
      .in_neighbourhood (lane_neighbourhood[lane]),
      .in_control       (lane_control[lane]),
      .out_valid        (result_valid[lane]),
      .out_result       (result[lane])
    );
  end

  // Take the lanes' results
  // Every lane carries the same slots, so lane 0 speaks for the group. The stall copies are equal
  // in every cycle, so the band copy also tells when the lanes' outputs move on.
  logic consume;
  logic consume_closing;

  assign consume = result_valid[0] && !stall_band;
  assign consume_closing = consume && result[0].control.closing;

  // Collect labels and band positions, zero past the width
  logic [63:0] label_word;
  logic [63:0] merged_word;
  logic [31:0] band_word;
  logic [31:0] merged_band;
  logic [3:0] map_slot;

  // Select each field by a compare, not by a write at a variable offset. Yosys turns such a write
  // into an over-wide part-select that Verilator reads without its offset.
  always_comb begin
    merged_word = label_word;
    merged_band = band_word;
    for (int field = 0; field < 32; field++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (result[lane].control.in_level && result[lane].control.x[4:0] == 5'(field)) begin
          merged_word[2 * field +: 2] = result[lane].label;
          merged_band[field] = result[lane].control.band;
        end
      end
    end
  end

  always_comb begin
    case (level)
      2'd2:    map_slot = {2'b00, row[1:0]};
      2'd1:    map_slot = {2'b01, row[1:0]};
      default: map_slot = {1'b1, row[2:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (task_accept || consume_closing) begin
      label_word <= '0;
      band_word <= '0;
    end else if (consume) begin
      label_word <= merged_word;
      band_word <= merged_band;
    end
  end

  // Queue label word writes
  typedef struct packed {
    logic [7:0] address;
    logic [63:0] data;
    logic [31:0] band_mask;
  } map_write_t;

  map_write_t write_head;
  map_write_t write_second;
  map_write_t write_new;
  map_write_t next_write_head;
  map_write_t next_write_second;
  logic write_head_valid;
  logic write_second_valid;
  logic next_write_head_valid;
  logic next_write_second_valid;
  logic write_accept;

  assign write_new.address = {map_slot, result[0].control.x[8:5]};
  assign write_new.data = merged_word;
  assign write_new.band_mask = merged_band;
  assign write_accept = map_write_valid && map_write_ready;

  always_comb begin
    next_write_head = write_head;
    next_write_second = write_second;
    next_write_head_valid = write_head_valid;
    next_write_second_valid = write_second_valid;
    if (write_accept) begin
      next_write_head = write_second;
      next_write_head_valid = write_second_valid;
      next_write_second_valid = 1'b0;
    end
    if (consume_closing && !next_write_head_valid) begin
      next_write_head = write_new;
      next_write_head_valid = 1'b1;
    end else if (consume_closing) begin
      next_write_second = write_new;
      next_write_second_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head_valid <= 1'b0;
      write_second_valid <= 1'b0;
    end else begin
      write_head_valid <= next_write_head_valid;
      write_second_valid <= next_write_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_head <= next_write_head;
    write_second <= next_write_second;
  end

  assign write_count = 2'(write_head_valid) + 2'(write_second_valid);

  // Keep the band labels of the word
  // A band block can be refined before its label word is written, because the refiner may take it
  // from the list while the word is still filling. A word with band blocks is therefore read first and
  // written in the next cycle with the band labels from that read. The map grants no update between
  // the two, and a write that loses its cycle reads the word again.
  logic merge_needed;
  logic merge_read;
  logic merge_pending;
  logic [63:0] keep_mask;

  assign merge_needed = write_head_valid && write_head.band_mask != '0;
  assign merge_read = merge_needed && !merge_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= merge_read && map_read_ready;
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_keep
    assign keep_mask[2 * index +: 2] = {2{write_head.band_mask[index]}};
  end

  // Share the read port, merge reads first
  // The band marker's read also waits in the write cycle, because a band read would win over the write.
  assign map_read_valid = merge_read || (marker_read_valid && !merge_pending);
  assign map_read_address = merge_read ? write_head.address : marker_read_address;
  assign marker_read_ready = map_read_ready && !merge_read && !merge_pending;

  // Write the head word
  assign map_write_valid = write_head_valid && (!merge_needed || merge_pending);
  assign map_write_address = write_head.address;
  assign map_write_data = (write_head.data & ~keep_mask) | (map_read_data & keep_mask);

  // Buffer band blocks per lane
  logic [LANES-1:0] fifo_not_empty;
  logic [LANES-1:0] pop;
  band_block_t [LANES-1:0] fifo_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    band_block_t block;

    always_comb begin
      block.candidate = result[lane].candidate;
      block.label = result[lane].label;
      block.y = row;
      block.x = result[lane].control.x;
      block.level = level[0];
    end

    occ_class_fifo #(
      .POINTER_BITS (FIFO_POINTER_BITS)
    ) u_fifo (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .push       (consume && result[lane].control.band),
      .push_block (block),
      .pop        (pop[lane]),
      .not_empty  (fifo_not_empty[lane]),
      .head       (fifo_head[lane])
    );
  end

  // Insert blocks, FIFOs taking turns
  logic insert_load;
  logic insert_take;
  logic choice;

  assign insert_load = !insert_valid || insert_ready;
  assign insert_take = insert_load && fifo_not_empty != '0;

  if (LANES == 2) begin : g_insert_pair
    logic turn;

    assign choice = fifo_not_empty[turn] ? turn : !turn;

    always_ff @(posedge clk) begin
      if (reset) begin
        turn <= 1'b0;
      end else if (insert_take) begin
        turn <= !choice;
      end
    end
  end else begin : g_insert_single
    assign choice = 1'b0;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = insert_take && choice == 1'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else if (insert_load) begin
      insert_valid <= insert_take;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_take) begin
      insert_block <= fifo_head[choice];
    end
  end

  // Count band blocks in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        reserved[lane] <= reserved[lane]
                        + (FIFO_POINTER_BITS + 1)'(issue && !flush && band[lane])
                        - (FIFO_POINTER_BITS + 1)'(pop[lane]);
      end
    end
  end

  // Count closing groups in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      closing_in_flight <= 2'd0;
    end else begin
      closing_in_flight <= closing_in_flight + 2'(issue && !flush && closing) - 2'(consume_closing);
    end
  end

  // Track row progress
  logic last_consumed;
  logic row_complete;

  assign row_complete = active && last_consumed && !write_head_valid && fifo_not_empty == '0 && !insert_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      issue_finished <= 1'b0;
      last_consumed <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= row_complete;
      if (task_accept) begin
        active <= 1'b1;
        issue_finished <= 1'b0;
        last_consumed <= 1'b0;
      end else begin
        if (issue && flush) begin
          issue_finished <= 1'b1;
        end
        if (consume && result[0].control.last) begin
          last_consumed <= 1'b1;
        end
        if (row_complete) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Advance the slot and its flags
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 10'd0;
      flush <= 1'b0;
      last_group <= 1'b0;
      closing <= 1'b0;
    end else if (task_accept) begin
      slot <= 10'd0;
      flush <= 1'b0;
      last_group <= (task_group_count == 10'd1);
      closing <= (task_group_count == 10'd1);
    end else if (issue) begin
      slot <= slot + 10'd1;
      flush <= last_group;
      last_group <= next_last_group;
      closing <= next_closing;
    end
  end

  // Check that the lanes move together
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (result_valid == {LANES{result_valid[0]}});
    end
  end

endmodule
