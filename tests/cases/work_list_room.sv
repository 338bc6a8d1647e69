// Work list room proof

// Classifier, global stall copies and work list, joined as the top level joins them. The band marker and
// the threshold search are replaced by the free stand-ins below, so band positions, band readiness and
// task acceptance may follow any pattern. The refiner side of the list and every other input are free.
// Outside reset the classifier never offers an insert to a full list. With LANES set to 2, the four
// entries above the almost-full threshold no longer cover the blocks in flight, and the check must fail.
// STEER restricts the inputs to one long row with no refiner pop, which shortens the search for
// the failing traces, and with FILL set the list must be shown to fill.
module work_list_room_proof
  import occ_pkg::*;
  import occ_class_pkg::*;
#(
  parameter int LANES = 1,
  parameter bit STEER = 1'b0,
  parameter bit FILL = 1'b0
) (
  input logic                   clk,
  input logic                   reset,
  input logic                   frame_start,
  input frame_config_t          frame_config,
  input logic                   tile_miss_next,
  input logic                   output_almost_full_next,
  input logic                   task_valid,
  input logic [1:0]             task_level,
  input logic [9:0]             task_row,
  input logic [2:0][1:0]        task_buffer,
  input logic [9:0]             task_width,
  input logic [9:0]             task_height,
  input logic [3:0][127:0]      row_read_data,
  input logic                   map_write_ready,
  input logic                   map_read_ready,
  input logic                   map_read_data_valid,
  input logic [63:0]            map_read_data,
  input logic                   lookup_taken,
  input logic                   complete_valid,
  input logic [3:0][15:0]       complete_mask,
  input logic [3:0][15:0]       filled,
  input logic                   pop_ready,
  input logic                   refine_release
);

  // Hold reset until the first clock edge has passed
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Stall copies
  logic stall_fetch;
  logic [LANES-1:0] stall_lane;
  logic stall_band;

  occ_stall #(
    .LANES (LANES)
  ) u_stall (
    .clk                     (clk),
    .reset                   (reset),
    .tile_miss_next          (tile_miss_next),
    .output_almost_full_next (output_almost_full_next),
    .stall_fetch             (stall_fetch),
    .stall_lane              (stall_lane),
    .stall_band              (stall_band),
    .stall_refine            (),
    .stall_output            ()
  );

  // Classifier
  logic insert_valid;
  logic insert_ready;
  band_block_t insert_block;
  logic list_almost_full;

  occ_classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .frame_config        (frame_config),
    .stall_lane          (stall_lane),
    .stall_band          (stall_band),
    .task_valid          (task_valid),
    .task_ready          (),
    .task_level          (task_level),
    .task_row            (task_row),
    .task_buffer         (task_buffer),
    .task_width          (task_width),
    .task_height         (task_height),
    .row_done            (),
    .row_read_enable     (),
    .row_read_address    (),
    .row_read_data       (row_read_data),
    .map_write_valid     (),
    .map_write_ready     (map_write_ready),
    .map_write_address   (),
    .map_write_data      (),
    .map_read_valid      (),
    .map_read_ready      (map_read_ready),
    .map_read_address    (),
    .map_read_data_valid (map_read_data_valid),
    .map_read_data       (map_read_data),
    .insert_valid        (insert_valid),
    .insert_ready        (insert_ready),
    .insert_block        (insert_block),
    .list_almost_full    (list_almost_full)
  );

  // Work list, cleared at each frame start as in the tile engine
  occ_work_list u_work_list (
    .clk              (clk),
    .reset            (reset),
    .clear            (frame_start),
    .scan_en          (1'b0),
    .insert_valid     (insert_valid),
    .insert_ready     (insert_ready),
    .insert_block     (insert_block),
    .list_almost_full (list_almost_full),
    .list_empty       (),
    .lookup_valid     (),
    .lookup_block     (),
    .lookup_taken     (lookup_taken),
    .complete_valid   (complete_valid),
    .complete_mask    (complete_mask),
    .filled           (filled),
    .stall_fetch      (stall_fetch),
    .pop_valid        (),
    .pop_ready        (pop_ready),
    .pop_block        (),
    .refine_release   (refine_release),
    .tile_miss_next   (),
    .list_pinned      ()
  );

  // Check the insert handshake
  always_comb begin
    if (started && !reset) begin
      assert (!insert_valid || insert_ready);
    end
  end

  // Inductive invariant for one lane. A band slot is reserved from its issue until its FIFO pop, and the
  // reservations never fall short of the band blocks in the window, the lane and the FIFO. A slot that
  // is not the first of its row always follows a slot that is not a flush, so the window never hands
  // an unreserved block to the lane. A band slot issues only below the almost-full threshold with at
  // most three reserved, so the list, the reservations and the insert register together never pass 32.
  if (LANES == 1) begin : g_invariant
    logic newest_live;
    logic [4:0] in_flight;
    logic [6:0] total;

    // Mark a newest window slot that the lane has not taken
    always @(posedge clk) begin
      if (reset) begin
        newest_live <= 1'b0;
      end else if (!stall_band && u_classifier.u_window.compare_valid) begin
        newest_live <= !u_classifier.u_window.compare_slot.flush;
      end
    end

    // Count band blocks from issue to FIFO pop
    wire window_address = u_classifier.u_window.address_valid && !u_classifier.u_window.address_slot.flush
                          && u_classifier.u_window.address_slot.lanes[0].band;
    wire window_read = u_classifier.u_window.read_valid && !u_classifier.u_window.read_slot.flush
                       && u_classifier.u_window.read_slot.lanes[0].band;
    wire window_compare = u_classifier.u_window.compare_valid && !u_classifier.u_window.compare_slot.flush
                          && u_classifier.u_window.compare_slot.lanes[0].band;
    wire window_newest = newest_live && u_classifier.u_window.newest_slot.lanes[0].band;
    wire window_centre = u_classifier.u_window.lane_valid && u_classifier.u_window.centre_control[0].band;
    wire lane_first = u_classifier.g_lane[0].u_lane.first_valid && u_classifier.g_lane[0].u_lane.first_control.band;
    wire lane_second = u_classifier.g_lane[0].u_lane.second_valid
                       && u_classifier.g_lane[0].u_lane.second_control.band;
    wire lane_third = u_classifier.g_lane[0].u_lane.third_valid && u_classifier.g_lane[0].u_lane.third_control.band;
    wire lane_out = u_classifier.result_valid[0] && u_classifier.result[0].control.band;

    assign in_flight = 5'(window_address) + 5'(window_read) + 5'(window_compare) + 5'(window_newest)
                     + 5'(window_centre) + 5'(lane_first) + 5'(lane_second) + 5'(lane_third) + 5'(lane_out)
                     + 5'(u_classifier.g_fifo[0].u_fifo.count);
    assign total = 7'(u_work_list.count) + 7'(u_classifier.reserved[0]) + 7'(insert_valid);

    // Find the slot that a new issue follows
    wire issue_open = u_classifier.active && !u_classifier.issue_finished && u_classifier.slot != 10'd0;
    wire address_open = u_classifier.u_window.address_valid && !u_classifier.u_window.address_slot.first;
    wire read_open = u_classifier.u_window.read_valid && !u_classifier.u_window.read_slot.first;
    wire compare_open = u_classifier.u_window.compare_valid && !u_classifier.u_window.compare_slot.first;
    wire compare_ahead = u_classifier.u_window.compare_valid ? !u_classifier.u_window.compare_slot.flush
                                                              : newest_live;
    wire read_ahead = u_classifier.u_window.read_valid ? !u_classifier.u_window.read_slot.flush : compare_ahead;
    wire address_ahead = u_classifier.u_window.address_valid ? !u_classifier.u_window.address_slot.flush
                                                              : read_ahead;

    always_comb begin
      if (started) begin
        assert (stall_lane[0] == stall_band);
        assert (u_work_list.count <= 6'd32);
        assert (list_almost_full == (u_work_list.count >= 6'd28));
        assert (!(u_work_list.head_read || u_work_list.head_block_valid) || u_work_list.count != 6'd0);
        assert (!u_work_list.head_ready || u_work_list.head_block_valid);
        assert (u_classifier.reserved[0] <= 3'd4);
        assert (5'(u_classifier.reserved[0]) >= in_flight);
        assert (total <= 7'd32);
        assert (!compare_open || newest_live);
        assert (!read_open || compare_ahead);
        assert (!address_open || read_ahead);
        assert (!issue_open || address_ahead);
      end
    end
  end

  // Run one long row, band wherever the list has room, with no stall, refiner pop or frame start, and a
  // clock edge every other step
  if (STEER) begin : g_steer
    logic phase;

    step_phase u_phase (
      .phase (phase)
    );

    always_comb begin
      assume (clk == phase);
    end
  end

  always_comb begin
    if (STEER && started) begin
      assume (!reset);
      assume (!frame_start && !tile_miss_next && !output_almost_full_next && !pop_ready);
      assume (task_valid && task_width == 10'd512);
      assume (map_write_ready && map_read_ready);
      assume (u_classifier.threshold_ready && u_classifier.band_ready);
      assume (u_classifier.band == {LANES{!list_almost_full}});
    end
  end

  // Fill the list, the last entry arriving after the hold
  always_comb begin
    if (FILL && started) begin
      assert (!(insert_valid && list_almost_full && u_work_list.count == 6'd31));
    end
  end

endmodule

// Prover step phase, defined in the script on the global clock
module step_phase (
  output logic phase
);
endmodule

// Band marker stand-in. Band positions and readiness take any value in any cycle, which includes every
// sequence that the real marker produces from the label map.
module occ_band_marker #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [1:0]       task_level,
  input  logic [9:0]       task_row,
  input  logic [9:0]       task_width,
  input  logic [9:0]       task_height,
  input  logic             pop,
  output logic             ready,
  output logic [LANES-1:0] band,
  output logic             map_read_valid,
  input  logic             map_read_ready,
  output logic [7:0]       map_read_address,
  input  logic             map_read_data_valid,
  input  logic [63:0]      map_read_data
);

  // Leave the nets undriven, so the prover gives them any value in every step
  wire free_ready;
  wire [LANES-1:0] free_band;
  wire free_read_valid;
  wire [7:0] free_read_address;

  assign ready = free_ready;
  assign band = free_band;
  assign map_read_valid = free_read_valid;
  assign map_read_address = free_read_address;

endmodule

// Threshold search stand-in. Its ready only gates task acceptance and its thresholds only reach labels,
// so both are free.
module occ_class_threshold
  import occ_class_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [5:0]            phase,
  output logic                  ready,
  output threshold_t [1:0][3:0] threshold
);

  wire free_ready;
  wire threshold_t [1:0][3:0] free_threshold;

  assign ready = free_ready;
  assign threshold = free_threshold;

endmodule

// Clock gate cell: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
