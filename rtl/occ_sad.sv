// Sum of absolute differences

module occ_sad (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             stall,

  input  logic             capture,
  input  logic [2:0]       capture_step,
  input  logic [1:0]       capture_candidate,
  input  logic [1:0]       capture_row_odd,
  input  logic [1:0][63:0] low_row,
  input  logic [1:0][63:0] high_row,
  input  logic [1:0][63:0] kept_row,

  output logic             sad_valid,
  output logic [1:0]       sad_candidate,
  output logic [13:0]      sad
);

  // Captured step
  logic captured_valid;
  logic [2:0] captured_step;
  logic [1:0] captured_candidate;
  logic [1:0] captured_row_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_valid <= 1'b0;
    end else if (!stall) begin
      captured_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_step <= capture_step;
      captured_candidate <= capture_candidate;
      captured_row_odd <= capture_row_odd;
    end
  end

  // Block rows 2j-2 and 2j-1 of each frame
  wire [1:0][63:0] top_row;
  wire [1:0][63:0] bottom_row;

  for (genvar f = 0; f < 2; f++) begin : g_frame
    assign top_row[f] = captured_row_odd[f] ? kept_row[f] : low_row[f];
    assign bottom_row[f] = captured_row_odd[f] ? low_row[f] : high_row[f];
  end

  // Differences, lanes 0-7 on the top row and 8-15 on the bottom. A negative
  // difference is kept inverted and the count of negative lanes is added
  // later, which completes the absolute values without 16 incrementers.
  wire [15:0][8:0] signed_difference;
  wire [15:0][7:0] magnitude;
  wire [15:0] negative;
  logic [4:0] negative_count;

  for (genvar s = 0; s < 8; s++) begin : g_pixel
    assign signed_difference[s] = {1'b0, top_row[0][8*s +: 8]} - {1'b0, top_row[1][8*s +: 8]};
    assign signed_difference[8 + s] = {1'b0, bottom_row[0][8*s +: 8]} - {1'b0, bottom_row[1][8*s +: 8]};
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign negative[lane] = signed_difference[lane][8];
    assign magnitude[lane] = signed_difference[lane][7:0] ^ {8{negative[lane]}};
  end

  logic difference_valid;
  logic difference_first;
  logic difference_last;
  logic [1:0] difference_candidate;
  logic difference_clk;
  logic [15:0][7:0] difference;
  logic [15:0] difference_negative;

  occ_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (captured_valid && !stall),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else if (!stall) begin
      difference_valid <= captured_valid && captured_step != 3'd0;
    end
  end

  always_ff @(posedge difference_clk) begin
    difference_first <= captured_step == 3'd1;
    difference_last <= captured_step == 3'd4;
    difference_candidate <= captured_candidate;
    difference_negative <= negative;
    difference <= magnitude;
  end

  // Adder tree, first two levels
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic [1:0] partial_candidate;
  logic [3:0][9:0] partial;
  logic [4:0] partial_negative;
  wire [3:0][9:0] quarter_sum;

  // Count the negative lanes after the register, where the adder tree leaves room
  always_comb begin
    negative_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      negative_count = negative_count + 5'(difference_negative[lane]);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign quarter_sum[q] = (10'(difference[4*q]) + 10'(difference[4*q + 1]))
                          + (10'(difference[4*q + 2]) + 10'(difference[4*q + 3]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else if (!stall) begin
      partial_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid && !stall) begin
      partial_first <= difference_first;
      partial_last <= difference_last;
      partial_candidate <= difference_candidate;
      partial_negative <= negative_count;
      partial <= quarter_sum;
    end
  end

  // Adder tree, last two levels
  logic total_valid;
  logic total_first;
  logic total_last;
  logic [1:0] total_candidate;
  logic [11:0] total;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else if (!stall) begin
      total_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid && !stall) begin
      total_first <= partial_first;
      total_last <= partial_last;
      total_candidate <= partial_candidate;
      total <= (12'(partial[0]) + 12'(partial[1])) + (12'(partial[2]) + 12'(partial[3])) + 12'(partial_negative);
    end
  end

  // Accumulate the four reads of a candidate
  always_ff @(posedge clk) begin
    if (reset) begin
      sad_valid <= 1'b0;
    end else if (!stall) begin
      sad_valid <= total_valid && total_last;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid && !stall) begin
      sad_candidate <= total_candidate;
      if (total_first) begin
        sad <= 14'(total);
      end else begin
        sad <= sad + 14'(total);
      end
    end
  end

endmodule
