// Frame control

module occ_frame
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          cfg_reset,
  input  logic          scan_en,
  input  frame_config_t register_config,
  input  logic          start_toggle,
  output logic          done_toggle,
  output logic          busy,
  output frame_config_t frame_config,
  output logic          frame_start,
  input  logic          frame_done,
  input  logic          refine_done,
  input  logic          tile_fetch_event,
  input  logic          axi_error_event,
  output logic          axi_error_toggle,
  output logic [31:0]   cycle_count,
  output logic [31:0]   band_block_count,
  output logic [31:0]   tile_fetch_count
);

  logic start_seen;
  logic cfg_reset_seen;
  logic axi_error_pending;
  logic axi_error_flipped;
  logic start_event;
  logic config_clk;

  // Receive the start toggle
  // Load the sender's value in a configuration reset, and hold it in a core reset alone. A start
  // accepted on the cfg_clk edge where the core reset begins then runs once the reset ends.
  always_ff @(posedge clk) begin
    cfg_reset_seen <= cfg_reset;
    if (cfg_reset || cfg_reset_seen || !reset) begin
      start_seen <= start_toggle;
    end
  end

  // A configuration reset clears start_toggle on the cfg_clk edge after this clock has
  // sampled it, so the cycle after that reset is ignored as well.
  assign start_event = start_toggle != start_seen && !reset && !cfg_reset && !cfg_reset_seen && !busy;

  // Run one frame
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= start_event;
      if (start_event) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Reset the status toggles with the configuration domain only. A core reset then leaves both
  // sides of the crossing equal, and an event raised just before it still reaches STATUS.
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      done_toggle <= 1'b0;
    end else if (frame_done) begin
      done_toggle <= !done_toggle;
    end
  end

  // Flip the error toggle at most every other cycle, so that each flip lasts over a cfg_clk
  // edge. An error response in the cycle after a flip waits in the pending flag.
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      axi_error_toggle <= 1'b0;
      axi_error_pending <= 1'b0;
      axi_error_flipped <= 1'b0;
    end else begin
      axi_error_flipped <= (axi_error_event || axi_error_pending) && !axi_error_flipped;
      if ((axi_error_event || axi_error_pending) && !axi_error_flipped) begin
        axi_error_toggle <= !axi_error_toggle;
      end
      axi_error_pending <= (axi_error_event || axi_error_pending) && axi_error_flipped;
    end
  end

  // Copy the configuration at the start
  occ_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start_event),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    frame_config <= register_config;
  end

  // Count cycles and events of the frame
  always_ff @(posedge clk) begin
    if (reset || cfg_reset || start_event) begin
      cycle_count <= 32'd0;
      band_block_count <= 32'd0;
      tile_fetch_count <= 32'd0;
    end else begin
      if (busy) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (refine_done) begin
        band_block_count <= band_block_count + 32'd1;
      end
      if (tile_fetch_event) begin
        tile_fetch_count <= tile_fetch_count + 32'd1;
      end
    end
  end

endmodule
