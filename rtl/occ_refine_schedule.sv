// Refiner read schedule

module occ_refine_schedule (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  stall,

  input  logic                  candidate_valid,
  input  logic [1:0]            candidate_number,
  input  logic [1:0][13:0]      candidate_x,
  input  logic [1:0][13:0]      candidate_y,
  output logic                  load,
  input  logic [7:0]            block_address,
  input  logic [4:0]            block_index,
  input  logic [1:0]            block_label,

  input  logic                  block_credit,
  output logic                  block_start,
  output logic                  block_leave,
  output logic [7:0]            leave_address,
  output logic [4:0]            leave_index,
  output logic [1:0]            leave_label,

  input  logic [3:0][15:0]      tag_valid,
  input  logic [3:0][15:0][8:0] tag_column,
  input  logic [3:0][15:0][9:0] tag_row,
  input  logic [3:0]            fill_write_enable,

  output logic [3:0]            read_enable,
  output logic [3:0][5:0]       read_address,

  output logic                  capture,
  output logic [1:0][3:0]       capture_shift,
  output logic [1:0]            capture_left_odd,
  output logic [1:0]            capture_row_odd,
  output logic [2:0]            capture_step,
  output logic [1:0]            capture_candidate,
  output logic                  refine_release
);

  // Lookup stage, one read step of a candidate
  logic step_valid;
  logic [2:0] step_index;
  logic [1:0] step_candidate;
  logic [1:0][3:0] step_shift;
  logic [1:0] step_left_odd;
  logic [1:0][8:0] step_column_even;
  logic [1:0][8:0] step_column_odd;
  logic [1:0] step_row_odd;
  logic [1:0][12:0] step_pair;
  logic [7:0] step_address;
  logic [4:0] step_index_in_word;
  logic [1:0] step_label;

  // Issue stage, the cache addresses
  logic issue_valid;
  logic [3:0][5:0] issue_address;
  logic [1:0][3:0] issue_shift;
  logic [1:0] issue_left_odd;
  logic [1:0] issue_row_odd;
  logic [2:0] issue_step;
  logic [1:0] issue_candidate;
  logic issue_last;

  // Flight stage, the read whose word the caches show
  logic flight_valid;
  logic flight_word_ready;
  logic [3:0][5:0] flight_address;
  logic [1:0][3:0] flight_shift;
  logic [1:0] flight_left_odd;
  logic [1:0] flight_row_odd;
  logic [2:0] flight_step;
  logic [1:0] flight_candidate;
  logic flight_last;

  // Stage moves
  logic issue_take;
  logic issue_free;
  logic step_move;
  logic step_last;

  always_comb begin
    issue_take = issue_valid && !stall && (!flight_valid || flight_word_ready);
    capture = flight_valid && flight_word_ready && !stall;
    issue_free = !issue_valid || issue_take;
    step_move = step_valid && issue_free && !stall;
    step_last = step_index == 3'd4;
  end

  // Candidate load into the lookup stage
  always_comb begin
    load = candidate_valid
        && (candidate_number != 2'd0 || block_credit)
        && !stall
        && (!step_valid || (step_move && step_last));
    block_start = load && candidate_number == 2'd0;
    block_leave = step_move && step_last && step_candidate == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_index <= 3'd0;
      step_candidate <= 2'd0;
    end else if (load) begin
      step_valid <= 1'b1;
      step_index <= 3'd0;
      step_candidate <= candidate_number;
    end else if (step_move) begin
      step_index <= step_index + 3'd1;
      if (step_last) begin
        step_valid <= 1'b0;
      end
    end
  end

  // Candidate fields. The word pair of read 0 holds rows R-1 and R for an
  // odd origin row R, and rows R-2 and R-1 for an even one (not used).
  wire [1:0][8:0] load_column_even;
  wire [1:0][12:0] load_pair;
  wire [1:0][12:0] next_pair;

  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign load_column_even[f] = candidate_x[f][13:5] + 9'(candidate_x[f][4]);
    assign load_pair[f] = 13'(candidate_y[f][13:1]) + 13'(candidate_y[f][0]) - 13'd1;
    assign next_pair[f] = step_pair[f] + 13'd1;
  end

  logic step_clk;

  occ_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (load || step_move),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load) begin
      step_shift <= {candidate_x[1][3:0], candidate_x[0][3:0]};
      step_left_odd <= {candidate_x[1][4], candidate_x[0][4]};
      step_column_odd <= {candidate_x[1][13:5], candidate_x[0][13:5]};
      step_column_even <= load_column_even;
      step_row_odd <= {candidate_y[1][0], candidate_y[0][0]};
      step_pair <= load_pair;
    end else begin
      step_pair <= next_pair;
    end
    if (load && candidate_number == 2'd0) begin
      step_address <= block_address;
      step_index_in_word <= block_index;
      step_label <= block_label;
    end
  end

  assign leave_address = step_address;
  assign leave_index = step_index_in_word;
  assign leave_label = step_label;

  // Slot lookup per cache (0 A even, 1 A odd, 2 B even, 3 B odd)
  wire [3:0][5:0] lookup_address;

  for (genvar c = 0; c < 4; c++) begin : g_lookup
    localparam int FRAME = c / 2;

    wire [8:0] column;
    wire [3:0] slot;

    if (c % 2 == 1) begin : g_odd
      assign column = step_column_odd[FRAME];
    end else begin : g_even
      assign column = step_column_even[FRAME];
    end

    occ_refine_tag_match u_tag_match (
      .tag_valid  (tag_valid[c]),
      .tag_column (tag_column[c]),
      .tag_row    (tag_row[c]),
      .column     (column),
      .row        (step_pair[FRAME][11:2]),
      .slot       (slot)
    );

    assign lookup_address[c] = {slot, step_pair[FRAME][1:0]};
  end

  // Issue stage
  logic issue_clk;

  occ_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (step_move),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (step_move) begin
      issue_valid <= 1'b1;
    end else if (issue_take) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_address <= lookup_address;
    issue_shift <= step_shift;
    issue_left_odd <= step_left_odd;
    issue_row_odd <= step_row_odd;
    issue_step <= step_index;
    issue_candidate <= step_candidate;
    issue_last <= step_last && step_candidate == 2'd3;
  end

  // Cache ports. While the flight stage waits for its word, the caches read
  // its address again, so a stall or fill loses no word.
  assign read_address = issue_take ? issue_address : flight_address;
  assign read_enable = {4{issue_valid || flight_valid}};

  // Flight stage
  logic flight_clk;

  occ_clock_gate u_flight_gate (
    .clk       (clk),
    .enable    (issue_take),
    .scan_en   (scan_en),
    .gated_clk (flight_clk)
  );

  // A fill takes the port from the read presented with it. That read stays in
  // the flight stage without a word and is presented again, while the word
  // read before the fill is still captured.
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
      flight_word_ready <= 1'b0;
    end else begin
      flight_word_ready <= fill_write_enable == 4'd0;
      if (issue_take) begin
        flight_valid <= 1'b1;
      end else if (capture) begin
        flight_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge flight_clk) begin
    flight_address <= issue_address;
    flight_shift <= issue_shift;
    flight_left_odd <= issue_left_odd;
    flight_row_odd <= issue_row_odd;
    flight_step <= issue_step;
    flight_candidate <= issue_candidate;
    flight_last <= issue_last;
  end

  assign capture_shift = flight_shift;
  assign capture_left_odd = flight_left_odd;
  assign capture_row_odd = flight_row_odd;
  assign capture_step = flight_step;
  assign capture_candidate = flight_candidate;

  // Release after the block's last word is captured
  always_ff @(posedge clk) begin
    if (reset) begin
      refine_release <= 1'b0;
    end else begin
      refine_release <= capture && flight_last;
    end
  end

endmodule
