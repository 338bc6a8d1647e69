// Projection hit thresholds for the phase

module occ_class_threshold
  import occ_class_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [5:0]             phase,
  output logic                   ready,
  output threshold_t [1:0][3:0]  threshold
);

  // The window compares each component with these thresholds instead of multiplying. The step
  // t = (c x q + 31 + (c >= 0)) >> 9 of a projection never falls as c rises, so t >= k holds from one
  // smallest c on; this engine finds it for q = p and 64 - p and k = -3, -1, 1, 3 by successive
  // approximation, counting the failing components from -1024 up (1024 when all fail).
  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_ADD,
    STATE_TEST,
    STATE_IDLE
  } state_t;

  state_t state;
  logic [5:0] phase_used;
  logic [2:0] index;
  logic [3:0] step;
  logic [11:0] failing;
  logic signed [17:0] failing_product;
  logic signed [17:0] candidate;
  logic candidate_negative;
  logic signed [17:0] factor;
  logic [6:0] next_factor;
  logic signed [17:0] bound;
  logic [11:0] trial;

  // Derive factor and bound
  assign next_factor = index[2] ? 7'd64 - {1'b0, phase_used} : {1'b0, phase_used};
  assign bound = 18'sd512 * (18'(index[1:0]) * 18'sd2 - 18'sd3) - (candidate_negative ? 18'sd31 : 18'sd32);
  assign trial = failing | (12'd1 << step);

  // Step through the thresholds
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_INIT;
      ready <= 1'b0;
      phase_used <= phase;
      index <= 3'd0;
    end else if (phase != phase_used) begin
      state <= STATE_INIT;
      ready <= 1'b0;
      phase_used <= phase;
      index <= 3'd0;
    end else begin
      case (state)
        STATE_INIT: begin
          state <= STATE_ADD;
        end
        STATE_ADD: begin
          state <= STATE_TEST;
        end
        STATE_TEST: begin
          if (step != 4'd0) begin
            state <= STATE_ADD;
          end else if (index == 3'd7) begin
            state <= STATE_IDLE;
            ready <= 1'b1;
          end else begin
            state <= STATE_INIT;
            index <= index + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Search by successive approximation
  always_ff @(posedge clk) begin
    case (state)
      STATE_INIT: begin
        failing <= 12'd0;
        failing_product <= -18'sd1025 * 18'(next_factor);
        factor <= 18'(next_factor);
        step <= 4'd11;
      end
      STATE_ADD: begin
        candidate <= failing_product + (factor <<< step);
        candidate_negative <= (trial <= 12'd1024);
      end
      STATE_TEST: begin
        if (!failing[11] && candidate < bound) begin
          failing <= trial;
          failing_product <= candidate;
        end
        step <= step - 4'd1;
      end
      default: begin
      end
    endcase
  end

  // Store the threshold
  threshold_t found;

  assign found = (!failing[11] && candidate < bound) ? trial - 12'd1024 : failing - 12'd1024;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar boundary = 0; boundary < 4; boundary++) begin : g_boundary
      always_ff @(posedge clk) begin
        if (state == STATE_TEST && step == 4'd0 && index == 3'(4 * half + boundary)) begin
          threshold[half][boundary] <= found;
        end
      end
    end
  end

endmodule
