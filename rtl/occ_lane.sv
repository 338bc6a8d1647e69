// Classifier lane

module occ_lane
  import occ_pkg::*;
  import occ_class_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           stall,
  input  logic [9:0]     error_limit,
  input  logic           in_valid,
  input  neighbourhood_t in_neighbourhood,
  input  lane_control_t  in_control,
  output logic           out_valid,
  output lane_result_t   out_result
);

  typedef struct packed {
    logic [11:0] distance;
    vector_t negated_backward;
    vector_t forward;
  } far_t;

  // Measure the L1 distance
  // With both component differences of one sign the distance is the difference of the component
  // sums, else the difference of the component differences, so two compares pick one of four
  // plain subtractions.
  function automatic logic [11:0] distance_of(input neighbour_t other, input neighbour_t centre);
    logic below_x;
    logic below_y;
    logic [11:0] distance;
    below_x = other.forward.x < centre.forward.x;
    below_y = other.forward.y < centre.forward.y;
    if (below_x == below_y && below_x) begin
      distance = 12'(centre.forward_sum - other.forward_sum);
    end else if (below_x == below_y) begin
      distance = 12'(other.forward_sum - centre.forward_sum);
    end else if (below_x) begin
      distance = 12'(centre.forward_difference - other.forward_difference);
    end else begin
      distance = 12'(other.forward_difference - centre.forward_difference);
    end
    return distance;
  endfunction

  // Keep the earlier entry on a tie
  function automatic far_t farther(input far_t earlier, input far_t later);
    return (later.distance > earlier.distance) ? later : earlier;
  endfunction

  // Gather hits
  logic [8:0] forward_hits;
  logic [8:0] backward_hits;
  logic forward_hit;
  logic backward_hit;

  for (genvar j = 0; j < 3; j++) begin : g_hit_row
    for (genvar i = 0; i < 3; i++) begin : g_hit_column
      assign forward_hits[3 * j + i] = in_neighbourhood.neighbour[j][i].hits.forward_x[i]
                                     & in_neighbourhood.neighbour[j][i].hits.forward_y[j];
      assign backward_hits[3 * j + i] = in_neighbourhood.neighbour[j][i].hits.backward_x[i]
                                      & in_neighbourhood.neighbour[j][i].hits.backward_y[j];
    end
  end

  assign forward_hit = |forward_hits;
  assign backward_hit = |backward_hits;

  // Apply the label table
  logic [1:0] label;
  logic [9:0] forward_error;
  logic [9:0] backward_error;

  assign forward_error = in_neighbourhood.forward_error;
  assign backward_error = in_neighbourhood.backward_error;

  always_comb begin
    if (forward_hit && backward_hit) begin
      if (forward_error <= error_limit && backward_error <= error_limit) begin
        label = LABEL_NONE;
      end else if (forward_error > backward_error) begin
        label = LABEL_UNCOVERING;
      end else if (backward_error > forward_error) begin
        label = LABEL_COVERING;
      end else begin
        label = LABEL_AMBIGUOUS;
      end
    end else if (forward_hit) begin
      label = LABEL_COVERING;
    end else if (backward_hit) begin
      label = LABEL_UNCOVERING;
    end else begin
      label = LABEL_AMBIGUOUS;
    end
  end

  // List neighbours in tie order (-1,-1), (0,-1), (1,-1), (-1,0), (1,0), (-1,1), (0,1), (1,1)
  neighbour_t [7:0] ordered;

  for (genvar index = 0; index < 8; index++) begin : g_order
    localparam int POSITION = (index < 4) ? index : index + 1;
    assign ordered[index] = in_neighbourhood.neighbour[POSITION / 3][POSITION % 3];
  end

  // Measure the eight distances
  far_t [7:0] far_entry;

  for (genvar index = 0; index < 8; index++) begin : g_far
    assign far_entry[index].forward = ordered[index].forward;
    assign far_entry[index].negated_backward = ordered[index].negated_backward;
    assign far_entry[index].distance = distance_of(ordered[index], in_neighbourhood.neighbour[1][1]);
  end

  // Advance valid bits
  logic first_valid;
  logic second_valid;
  logic third_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      first_valid <= in_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      out_valid <= third_valid;
    end
  end

  // Register label and distances
  logic first_clk;
  far_t [7:0] first_far;
  vector_t [1:0] first_own;
  logic [1:0] first_label;
  lane_control_t first_control;

  occ_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (!stall && in_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_far <= far_entry;
    first_own[0] <= in_neighbourhood.neighbour[1][1].forward;
    first_own[1] <= in_neighbourhood.neighbour[1][1].negated_backward;
    first_label <= label;
    first_control <= in_control;
  end

  // Pick the farther of each pair
  logic second_clk;
  far_t [3:0] second_far;
  vector_t [1:0] second_own;
  logic [1:0] second_label;
  lane_control_t second_control;

  occ_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (!stall && first_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      second_far[pair] <= farther(first_far[2 * pair], first_far[2 * pair + 1]);
    end
    second_own <= first_own;
    second_label <= first_label;
    second_control <= first_control;
  end

  // Pick the farthest of each half
  logic third_clk;
  far_t [1:0] third_far;
  vector_t [1:0] third_own;
  logic [1:0] third_label;
  lane_control_t third_control;

  occ_clock_gate u_third_gate (
    .clk       (clk),
    .enable    (!stall && second_valid),
    .scan_en   (scan_en),
    .gated_clk (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_far[0] <= farther(second_far[0], second_far[1]);
    third_far[1] <= farther(second_far[2], second_far[3]);
    third_own <= second_own;
    third_label <= second_label;
    third_control <= second_control;
  end

  // Emit the candidates
  logic out_clk;
  far_t farthest;

  assign farthest = farther(third_far[0], third_far[1]);

  occ_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (!stall && third_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_result.candidate[0] <= third_own[0];
    out_result.candidate[1] <= third_own[1];
    out_result.candidate[2] <= farthest.forward;
    out_result.candidate[3] <= farthest.negated_backward;
    out_result.label <= third_label;
    out_result.control <= third_control;
  end

endmodule
