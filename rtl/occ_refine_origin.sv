// Refiner candidate origins

module occ_refine_origin
  import occ_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [5:0]       phase,
  input  logic [12:0]      stripe_x0,
  input  logic [13:0]      frame_width,
  input  logic [13:0]      frame_height,
  input  logic             stall,

  input  logic             pop_valid,
  output logic             pop_ready,
  input  band_block_t      pop_block,
  input  logic             refine_release,

  output logic             candidate_valid,
  output logic [1:0]       candidate_number,
  output logic [1:0][13:0] candidate_x,
  output logic [1:0][13:0] candidate_y,
  input  logic             load,

  output logic [7:0]       block_address,
  output logic [4:0]       block_index,
  output logic [1:0]       block_label
);

  // A ready head is taken as soon as the block register is free, but popped
  // only when the previous block is released or in its release cycle,
  // because the work list keeps one refiner mask. Until the pop the list
  // pins the head's slots, so its reads may already have started.
  logic take;
  logic popped;
  logic issuing;
  logic issue_move;
  logic waiting_pop;
  logic holding;

  assign pop_ready = (waiting_pop || !issuing) && (!holding || refine_release) && !reset;
  assign popped = pop_valid && pop_ready;
  assign take = pop_valid && !issuing && !waiting_pop;

  // Block register. The candidates are kept scaled to full-resolution
  // half-pels and move down one place after each candidate's issue.
  logic shift_candidates;
  logic block_clk;
  logic block_level;
  logic [9:0] block_x;
  logic [9:0] block_y;
  logic [1:0] block_classified;
  logic [3:0][11:0] scaled_x;
  logic [3:0][11:0] scaled_y;
  wire [3:0][11:0] popped_x;
  wire [3:0][11:0] popped_y;

  for (genvar k = 0; k < 4; k++) begin : g_scale
    assign popped_x[k] = pop_block.level ? {pop_block.candidate[k].x, 1'b0} : 12'(pop_block.candidate[k].x);
    assign popped_y[k] = pop_block.level ? {pop_block.candidate[k].y, 1'b0} : 12'(pop_block.candidate[k].y);
  end

  occ_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (take || shift_candidates),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (take) begin
      block_level <= pop_block.level;
      block_x <= pop_block.x;
      block_y <= pop_block.y;
      block_classified <= pop_block.label;
      scaled_x <= popped_x;
      scaled_y <= popped_y;
    end else begin
      scaled_x <= {12'd0, scaled_x[3:1]};
      scaled_y <= {12'd0, scaled_y[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_pop <= 1'b0;
      holding <= 1'b0;
    end else begin
      if (take && !popped) begin
        waiting_pop <= 1'b1;
      end else if (popped) begin
        waiting_pop <= 1'b0;
      end
      if (popped) begin
        holding <= 1'b1;
      end else if (refine_release) begin
        holding <= 1'b0;
      end
    end
  end

  // Label map update of the block. The schedule copies it when it loads
  // candidate 0, and the last candidate cannot leave the block register
  // before that, because the stages below hold the rest of candidate 0 and
  // all of candidate 1 first.
  always_comb begin
    if (block_level) begin
      block_address = {2'b01, block_y[1:0], block_x[8:5]};
    end else begin
      block_address = {1'b1, block_y[2:0], block_x[8:5]};
    end
    block_index = block_x[4:0];
    block_label = block_classified;
  end

  // Stage moves. A stage holds while the next one is full. The stages take
  // one coordinate a cycle in the order A x, A y, B x, B y, so a candidate
  // needs four of the five cycles that the schedule spends on it.
  logic product_valid;
  logic product_move;
  logic [1:0] position_coordinate;
  logic position_valid;
  logic position_move;

  always_comb begin
    position_move = position_valid && (position_coordinate != 2'd3 || !candidate_valid || load) && !stall;
    product_move = product_valid && (!position_valid || position_move) && !stall;
    issue_move = issuing && (!product_valid || product_move) && !stall;
  end

  // Coordinate issue
  logic [1:0] issue_candidate;
  logic [1:0] issue_coordinate;

  assign shift_candidates = issue_move && issue_coordinate == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_candidate <= 2'd0;
      issue_coordinate <= 2'd0;
    end else if (take) begin
      issuing <= 1'b1;
      issue_candidate <= 2'd0;
      issue_coordinate <= 2'd0;
    end else if (issue_move) begin
      issue_coordinate <= issue_coordinate + 2'd1;
      if (issue_coordinate == 2'd3) begin
        issue_candidate <= issue_candidate + 2'd1;
        if (issue_candidate == 2'd3) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Phase factors and clamp limits, copied from the frame configuration to
  // keep its wires out of the multiplier and comparator
  logic signed [7:0] phase_a;
  logic signed [7:0] phase_b;
  logic signed [15:0] limit_x;
  logic signed [15:0] limit_y;

  always_ff @(posedge clk) begin
    phase_a <= 8'(phase);
    phase_b <= 8'sd64 - 8'(phase);
    limit_x <= 16'(frame_width) - 16'sd8;
    limit_y <= 16'(frame_height) - 16'sd8;
  end

  // Block origin
  logic [13:0] origin_x;
  logic [13:0] origin_y;

  always_comb begin
    if (block_level) begin
      origin_x = 14'(stripe_x0) + {block_x, 4'd4};
      origin_y = {block_y, 4'd4};
    end else begin
      origin_x = 14'(stripe_x0) + {1'b0, block_x, 3'd0};
      origin_y = {1'b0, block_y, 3'd0};
    end
  end

  // Stage 1: product by the phase
  logic signed [11:0] component;
  logic signed [7:0] factor;
  logic [1:0] product_candidate;
  logic [1:0] product_coordinate;
  logic product_clk;
  logic signed [17:0] product;
  logic [13:0] product_origin;

  always_comb begin
    component = issue_coordinate[0] ? scaled_y[0] : scaled_x[0];
    factor = issue_coordinate[1] ? phase_b : phase_a;
  end

  occ_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (issue_move),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else if (issue_move) begin
      product_valid <= 1'b1;
    end else if (product_move) begin
      product_valid <= 1'b0;
    end
  end

  always_ff @(posedge product_clk) begin
    product_candidate <= issue_candidate;
    product_coordinate <= issue_coordinate;
    product <= 18'(component) * 18'(factor);
    product_origin <= issue_coordinate[0] ? origin_y : origin_x;
  end

  // Stage 2: round half away from zero and displace, back in frame A and
  // forward in frame B
  logic [1:0] position_candidate;
  logic position_clk;
  logic signed [15:0] position;

  occ_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (product_move),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
    end else if (product_move) begin
      position_valid <= 1'b1;
    end else if (position_move) begin
      position_valid <= 1'b0;
    end
  end

  always_ff @(posedge position_clk) begin
    position_candidate <= product_candidate;
    position_coordinate <= product_coordinate;
    if (product_coordinate[1]) begin
      position <= 16'(product_origin) + 16'(round_by_128(product));
    end else begin
      position <= 16'(product_origin) - 16'(round_by_128(product));
    end
  end

  // Stage 3: clamp to the frame and collect the candidate's four coordinates
  logic [13:0] clamped;
  logic [2:0][13:0] collected;
  logic collect_clk;
  logic candidate_clk;

  assign clamped = clamp(position, position_coordinate[0] ? limit_y : limit_x);

  occ_clock_gate u_collect_gate (
    .clk       (clk),
    .enable    (position_move && position_coordinate != 2'd3),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (position_coordinate == 2'd0) begin
      collected[0] <= clamped;
    end
    if (position_coordinate == 2'd1) begin
      collected[1] <= clamped;
    end
    if (position_coordinate == 2'd2) begin
      collected[2] <= clamped;
    end
  end

  occ_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (position_move && position_coordinate == 2'd3),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else if (position_move && position_coordinate == 2'd3) begin
      candidate_valid <= 1'b1;
    end else if (load) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge candidate_clk) begin
    candidate_number <= position_candidate;
    candidate_x[0] <= collected[0];
    candidate_y[0] <= collected[1];
    candidate_x[1] <= collected[2];
    candidate_y[1] <= clamped;
  end

  // Negative values end in 63 instead of 64 so that the shift rounds their
  // magnitude half up as well.
  function automatic logic signed [11:0] round_by_128(input logic signed [17:0] value);
    logic signed [18:0] biased;
    biased = 19'(value) + (value[17] ? 19'sd63 : 19'sd64);
    return 12'(biased >>> 7);
  endfunction

  function automatic logic [13:0] clamp(input logic signed [15:0] value, input logic signed [15:0] limit);
    if (value < 0) begin
      return 14'd0;
    end else if (value > limit) begin
      return 14'(limit);
    end else begin
      return 14'(value);
    end
  endfunction

endmodule
