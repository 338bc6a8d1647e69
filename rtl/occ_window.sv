// Classifier window over three row buffers

module occ_window
  import occ_pkg::*;
  import occ_class_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        stall,
  input  threshold_t [1:0][3:0]       threshold,
  input  logic [2:0][1:0]             buffer,
  input  logic                        issue,
  input  logic                        issue_first,
  input  logic                        issue_flush,
  input  lane_control_t [LANES-1:0]   issue_control,
  output logic [3:0]                  row_read_enable,
  output logic [7:0]                  row_read_address,
  input  logic [3:0][127:0]           row_read_data,
  output logic                        lane_valid,
  output neighbourhood_t [LANES-1:0]  lane_neighbourhood,
  output lane_control_t [LANES-1:0]   lane_control
);

  // Carry slot control
  typedef struct packed {
    logic first;
    logic flush;
    lane_control_t [LANES-1:0] lanes;
  } slot_t;

  // Compare with thresholds for hits
  function automatic logic [2:0] hit_offsets(input logic signed [10:0] component,
                                             input threshold_t [3:0] limit);
    logic [3:0] at_least;
    logic [2:0] hit;
    for (int boundary = 0; boundary < 4; boundary++) begin
      at_least[boundary] = 12'(component) >= limit[boundary];
    end
    hit[0] = at_least[2] && !at_least[3];
    hit[1] = at_least[1] && !at_least[2];
    hit[2] = at_least[0] && !at_least[1];
    return hit;
  endfunction

  // Derive window fields
  function automatic window_record_t window_entry(input vector_record_t record,
                                                 input threshold_t [1:0][3:0] limit);
    window_record_t entry;
    entry.backward_error = record.backward_error;
    entry.forward_error = record.forward_error;
    entry.neighbour.forward.x = record.forward_x;
    entry.neighbour.forward.y = record.forward_y;
    entry.neighbour.forward_sum = 12'(record.forward_x) + 12'(record.forward_y);
    entry.neighbour.forward_difference = 12'(record.forward_x) - 12'(record.forward_y);
    entry.neighbour.negated_backward.x = negate_saturated(record.backward_x);
    entry.neighbour.negated_backward.y = negate_saturated(record.backward_y);
    entry.neighbour.hits.forward_x = hit_offsets(record.forward_x, limit[0]);
    entry.neighbour.hits.forward_y = hit_offsets(record.forward_y, limit[0]);
    entry.neighbour.hits.backward_x = hit_offsets(record.backward_x, limit[1]);
    entry.neighbour.hits.backward_y = hit_offsets(record.backward_y, limit[1]);
    return entry;
  endfunction

  // Select the task's buffers
  logic [3:0] buffer_mask;

  always_comb begin
    buffer_mask = '0;
    for (int row = 0; row < 3; row++) begin
      buffer_mask[buffer[row]] = 1'b1;
    end
  end

  // Advance stage valid bits
  logic address_valid;
  logic read_valid;
  logic compare_valid;
  logic newest_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      newest_valid <= 1'b0;
    end else if (!stall) begin
      address_valid <= issue;
      read_valid <= address_valid;
      compare_valid <= read_valid;
      newest_valid <= compare_valid;
    end
  end

  // Pass slot control along
  logic slot_clk;
  slot_t address_slot;
  slot_t read_slot;
  slot_t compare_slot;

  occ_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (!stall),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    address_slot.first <= issue_first;
    address_slot.flush <= issue_flush;
    address_slot.lanes <= issue_control;
    read_slot <= address_slot;
    compare_slot <= read_slot;
  end

  // Decide which slots read
  function automatic logic slot_reads(input slot_t slot);
    return !slot.flush && (LANES == 2 || !slot.lanes[0].x[0]);
  endfunction

  // Drive the row buffers
  // A held stage reads the address in flight again, so its word shows again after the stall.
  logic [3:0] inflight_enable;
  logic [7:0] inflight_address;

  always_comb begin
    if (stall) begin
      row_read_enable = inflight_enable;
      row_read_address = inflight_address;
    end else begin
      row_read_enable = (address_valid && slot_reads(address_slot)) ? buffer_mask : 4'b0000;
      row_read_address = address_slot.lanes[0].x[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_enable <= 4'b0000;
    end else begin
      inflight_enable <= row_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    inflight_address <= row_read_address;
  end

  // Capture the three rows. The flush slot reads nothing and swaps the halves of the last word
  // instead, so its first record is the row's last record and clamps the right edge.
  logic word_clk;
  logic [2:0][127:0] word;

  occ_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (!stall && read_valid && (slot_reads(read_slot) || read_slot.flush)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : g_word
    always_ff @(posedge word_clk) begin
      if (read_slot.flush) begin
        word[row] <= {word[row][63:0], word[row][127:64]};
      end else begin
        word[row] <= row_read_data[buffer[row]];
      end
    end
  end

  // Derive fields of entering records
  window_record_t [2:0][LANES-1:0] entering;

  for (genvar row = 0; row < 3; row++) begin : g_enter_row
    for (genvar lane = 0; lane < LANES; lane++) begin : g_enter_lane
      vector_record_t record;

      if (LANES == 2) begin : g_pair
        assign record = word[row][64*lane +: 64];
      end else begin : g_single
        assign record = compare_slot.lanes[0].x[0] ? word[row][127:64] : word[row][63:0];
      end

      assign entering[row][lane] = window_entry(record, threshold);
    end
  end

  // Hold newest, centre and left columns
  logic group_clk;
  slot_t newest_slot;
  lane_control_t [LANES-1:0] centre_control;
  window_record_t [2:0][LANES-1:0] newest;
  window_record_t [2:0][LANES-1:0] centre;
  neighbour_t [2:0] left;
  int source_lane [LANES];

  occ_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (!stall && compare_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  // Clamp the right edge
  // A lane past the width copies the lane before it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    assign source_lane[lane] = (lane > 0 && !newest_slot.lanes[lane].in_level) ? lane - 1 : lane;
  end

  // Shift the window groups
  // The first group's record 0 fills the left column, which clamps the left edge.
  always_ff @(posedge group_clk) begin
    newest_slot <= compare_slot;
    centre_control <= newest_slot.lanes;
    newest <= entering;
  end

  for (genvar row = 0; row < 3; row++) begin : g_shift_row
    always_ff @(posedge group_clk) begin
      if (newest_slot.first) begin
        left[row] <= newest[row][0].neighbour;
      end else begin
        left[row] <= centre[row][LANES-1].neighbour;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_shift_lane
      always_ff @(posedge group_clk) begin
        centre[row][lane] <= newest[row][source_lane[lane]];
      end
    end
  end

  // Hand neighbourhoods to the lanes
  // The centre group is complete once the next slot is in the window.
  assign lane_valid = newest_valid && !newest_slot.first;
  assign lane_control = centre_control;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hand_lane
    neighbour_t [2:0][2:0] neighbour;

    for (genvar row = 0; row < 3; row++) begin : g_hand_row
      for (genvar offset = 0; offset < 3; offset++) begin : g_hand_offset
        if (lane + offset == 0) begin : g_left
          assign neighbour[row][offset] = left[row];
        end else if (lane + offset <= LANES) begin : g_centre
          assign neighbour[row][offset] = centre[row][lane + offset - 1].neighbour;
        end else begin : g_newest
          assign neighbour[row][offset] = newest[row][0].neighbour;
        end
      end
    end

    assign lane_neighbourhood[lane].forward_error = centre[1][lane].forward_error;
    assign lane_neighbourhood[lane].backward_error = centre[1][lane].backward_error;
    assign lane_neighbourhood[lane].neighbour = neighbour;
  end

endmodule
