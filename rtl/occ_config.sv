// Configuration registers and AXI4-Lite slave

module occ_config
  import occ_pkg::*;
(
  input  logic          cfg_clk,
  input  logic          cfg_reset,
  input  logic          core_reset,

  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,

  output frame_config_t register_config,
  output logic          start_toggle,
  input  logic          done_toggle,
  input  logic          core_busy,
  input  logic          axi_error_toggle,
  input  logic [31:0]   cycle_count,
  input  logic [31:0]   band_block_count,
  input  logic [31:0]   tile_fetch_count
);

  // Register word indices, byte offset divided by four
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int STATUS = 2;
  localparam int FRAME_SIZE = 3;
  localparam int PHASE = 4;
  localparam int ERROR_LIMIT = 5;
  localparam int SAD_LIMIT = 6;
  localparam int STRIPE_X0 = 7;
  localparam int FRAME_DIMS = 8;
  localparam int VEC_BASE_LO_L0 = 12;
  localparam int VEC_BASE_HI_L0 = 13;
  localparam int VEC_PITCH_L0 = 14;
  localparam int VEC_BASE_LO_L1 = 16;
  localparam int VEC_BASE_HI_L1 = 17;
  localparam int VEC_PITCH_L1 = 18;
  localparam int VEC_BASE_LO_L2 = 20;
  localparam int VEC_BASE_HI_L2 = 21;
  localparam int VEC_PITCH_L2 = 22;
  localparam int LUMA_BASE_A_LO = 24;
  localparam int LUMA_BASE_A_HI = 25;
  localparam int LUMA_BASE_B_LO = 26;
  localparam int LUMA_BASE_B_HI = 27;
  localparam int LUMA_PITCH = 28;
  localparam int CYCLES = 32;
  localparam int BAND_BLOCKS = 33;
  localparam int TILE_FETCHES = 34;
  localparam int WORDS = 64;
  localparam logic [31:0] IDENTIFIER = 32'h4F43_0100;

  // Merge the written bytes into a register's current value
  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
    return merged;
  endfunction

  // Register fields
  logic irq_enable;
  logic start_pending;
  logic status_done;
  logic status_axi_error;
  logic status_start_ignored;
  logic [9:0] width_blocks;
  logic [9:0] height_blocks;
  logic [5:0] phase;
  logic [9:0] error_limit;
  logic [13:0] sad_limit;
  logic [12:3] stripe_x0;
  logic [13:0] frame_width;
  logic [13:0] frame_height;
  logic [31:9] vector_base_low_l0;
  logic [7:0] vector_base_high_l0;
  logic [23:9] vector_pitch_l0;
  logic [31:9] vector_base_low_l1;
  logic [7:0] vector_base_high_l1;
  logic [23:9] vector_pitch_l1;
  logic [31:9] vector_base_low_l2;
  logic [7:0] vector_base_high_l2;
  logic [23:9] vector_pitch_l2;
  logic [31:8] luma_base_a_low;
  logic [7:0] luma_base_a_high;
  logic [31:8] luma_base_b_low;
  logic [7:0] luma_base_b_high;
  logic [23:8] luma_pitch;

  // Handshake state
  logic core_reset_seen;
  logic port_reset;
  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;
  logic write_accept;
  logic read_accept;
  logic [5:0] write_word;
  logic [5:0] read_word;
  logic write_in_range;
  logic read_in_range;

  // Crossing state
  logic done_seen;
  logic axi_error_seen;
  logic done_event;
  logic axi_error_event;

  // Register words
  logic status_busy;
  logic [WORDS-1:0][31:0] view;
  logic [WORDS-1:0][31:0] written;
  logic [WORDS-1:0] write_select;
  logic start_write;
  logic done_clear;
  logic axi_error_clear;
  logic start_ignored_clear;

  // Gate the ready outputs with the core reset as registered here. The core reset leaves a clk
  // register in the middle of a cfg_clk cycle, which would leave its path to these outputs only
  // half a period. The cost is that a transfer can still be taken on the first cfg_clk edge of a
  // core reset, the same as one taken just before it.
  always_ff @(posedge cfg_clk) begin
    core_reset_seen <= core_reset;
  end

  // Accept a write only with AW and W together, and nothing while either domain is in reset
  assign port_reset = cfg_reset || core_reset_seen;
  assign s_axil_awready = write_ready && !port_reset;
  assign s_axil_wready = write_ready && !port_reset;
  assign s_axil_arready = read_ready && !port_reset;
  assign write_accept = s_axil_awvalid && s_axil_wvalid && s_axil_awready;
  assign read_accept = s_axil_arvalid && s_axil_arready;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset || core_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && !write_response && s_axil_awvalid && s_axil_wvalid;
      read_ready <= !read_ready && !read_response && s_axil_arvalid;
    end
  end

  // Hold each response until taken, and drop it at once in the configuration reset
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
      if (read_accept) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = write_response && !cfg_reset;
  assign s_axil_rvalid = read_response && !cfg_reset;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Receive the core's done and error toggles
  // Both senders are reset by the configuration reset alone, so only that reset masks an event.
  // An event raised before a core reset began is still taken during that reset.
  always_ff @(posedge cfg_clk) begin
    done_seen <= done_toggle;
    axi_error_seen <= axi_error_toggle;
  end

  assign done_event = done_toggle != done_seen && !cfg_reset;
  assign axi_error_event = axi_error_toggle != axi_error_seen && !cfg_reset;

  // Hold BUSY from the start write until DONE is set. The pending start covers the time until the
  // core is busy, a core reset included, and the core's busy level covers the frame.
  assign status_busy = start_pending || core_busy || done_event;

  // Lay out the register words
  always_comb begin
    view = '0;
    view[ID] = IDENTIFIER;
    view[CTRL][1] = irq_enable;
    view[STATUS][3:0] = {status_start_ignored, status_axi_error, status_done, status_busy};
    view[FRAME_SIZE][9:0] = width_blocks;
    view[FRAME_SIZE][25:16] = height_blocks;
    view[PHASE][5:0] = phase;
    view[ERROR_LIMIT][9:0] = error_limit;
    view[SAD_LIMIT][13:0] = sad_limit;
    view[STRIPE_X0][12:3] = stripe_x0;
    view[FRAME_DIMS][13:0] = frame_width;
    view[FRAME_DIMS][29:16] = frame_height;
    view[VEC_BASE_LO_L0][31:9] = vector_base_low_l0;
    view[VEC_BASE_HI_L0][7:0] = vector_base_high_l0;
    view[VEC_PITCH_L0][23:9] = vector_pitch_l0;
    view[VEC_BASE_LO_L1][31:9] = vector_base_low_l1;
    view[VEC_BASE_HI_L1][7:0] = vector_base_high_l1;
    view[VEC_PITCH_L1][23:9] = vector_pitch_l1;
    view[VEC_BASE_LO_L2][31:9] = vector_base_low_l2;
    view[VEC_BASE_HI_L2][7:0] = vector_base_high_l2;
    view[VEC_PITCH_L2][23:9] = vector_pitch_l2;
    view[LUMA_BASE_A_LO][31:8] = luma_base_a_low;
    view[LUMA_BASE_A_HI][7:0] = luma_base_a_high;
    view[LUMA_BASE_B_LO][31:8] = luma_base_b_low;
    view[LUMA_BASE_B_HI][7:0] = luma_base_b_high;
    view[LUMA_PITCH][23:8] = luma_pitch;
    view[CYCLES] = cycle_count;
    view[BAND_BLOCKS] = band_block_count;
    view[TILE_FETCHES] = tile_fetch_count;
  end

  // Capture the value from before any write of the same cycle
  assign read_word = s_axil_araddr[7:2];
  assign read_in_range = s_axil_araddr[11:8] == 4'd0 && s_axil_araddr[1:0] == 2'd0;

  always_ff @(posedge cfg_clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_in_range ? view[read_word] : 32'd0;
    end
  end

  // Decode the write
  assign write_word = s_axil_awaddr[7:2];
  assign write_in_range = s_axil_awaddr[11:8] == 4'd0 && s_axil_awaddr[1:0] == 2'd0;

  for (genvar word = 0; word < WORDS; word++) begin : word_write
    assign written[word] = merge_bytes(view[word], s_axil_wdata, s_axil_wstrb);
    assign write_select[word] = write_accept && write_in_range && write_word == 6'(word);
  end

  assign start_write = write_select[CTRL] && written[CTRL][0];
  assign done_clear = write_select[STATUS] && s_axil_wstrb[0] && s_axil_wdata[1];
  assign axi_error_clear = write_select[STATUS] && s_axil_wstrb[0] && s_axil_wdata[2];
  assign start_ignored_clear = write_select[STATUS] && s_axil_wstrb[0] && s_axil_wdata[3];

  // Update the start and status bits. A status event wins over a clear in the same cycle.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      start_toggle <= 1'b0;
      start_pending <= 1'b0;
      status_done <= 1'b0;
      status_axi_error <= 1'b0;
      status_start_ignored <= 1'b0;
    end else begin
      if (start_write && !status_busy) begin
        start_toggle <= !start_toggle;
      end
      start_pending <= (start_write && !status_busy) || (start_pending && !core_busy);
      status_done <= (status_done && !done_clear) || done_event;
      status_axi_error <= (status_axi_error && !axi_error_clear) || axi_error_event;
      status_start_ignored <= (status_start_ignored && !start_ignored_clear) || (start_write && status_busy);
    end
  end

  // Write the configuration registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      irq_enable <= 1'b0;
      width_blocks <= '0;
      height_blocks <= '0;
      phase <= '0;
      error_limit <= '0;
      sad_limit <= '0;
      stripe_x0 <= '0;
      frame_width <= '0;
      frame_height <= '0;
      vector_base_low_l0 <= '0;
      vector_base_high_l0 <= '0;
      vector_pitch_l0 <= '0;
      vector_base_low_l1 <= '0;
      vector_base_high_l1 <= '0;
      vector_pitch_l1 <= '0;
      vector_base_low_l2 <= '0;
      vector_base_high_l2 <= '0;
      vector_pitch_l2 <= '0;
      luma_base_a_low <= '0;
      luma_base_a_high <= '0;
      luma_base_b_low <= '0;
      luma_base_b_high <= '0;
      luma_pitch <= '0;
    end else begin
      if (write_select[CTRL]) begin
        irq_enable <= written[CTRL][1];
      end
      if (write_select[FRAME_SIZE]) begin
        width_blocks <= written[FRAME_SIZE][9:0];
        height_blocks <= written[FRAME_SIZE][25:16];
      end
      if (write_select[PHASE]) begin
        phase <= written[PHASE][5:0];
      end
      if (write_select[ERROR_LIMIT]) begin
        error_limit <= written[ERROR_LIMIT][9:0];
      end
      if (write_select[SAD_LIMIT]) begin
        sad_limit <= written[SAD_LIMIT][13:0];
      end
      if (write_select[STRIPE_X0]) begin
        stripe_x0 <= written[STRIPE_X0][12:3];
      end
      if (write_select[FRAME_DIMS]) begin
        frame_width <= written[FRAME_DIMS][13:0];
        frame_height <= written[FRAME_DIMS][29:16];
      end
      if (write_select[VEC_BASE_LO_L0]) begin
        vector_base_low_l0 <= written[VEC_BASE_LO_L0][31:9];
      end
      if (write_select[VEC_BASE_HI_L0]) begin
        vector_base_high_l0 <= written[VEC_BASE_HI_L0][7:0];
      end
      if (write_select[VEC_PITCH_L0]) begin
        vector_pitch_l0 <= written[VEC_PITCH_L0][23:9];
      end
      if (write_select[VEC_BASE_LO_L1]) begin
        vector_base_low_l1 <= written[VEC_BASE_LO_L1][31:9];
      end
      if (write_select[VEC_BASE_HI_L1]) begin
        vector_base_high_l1 <= written[VEC_BASE_HI_L1][7:0];
      end
      if (write_select[VEC_PITCH_L1]) begin
        vector_pitch_l1 <= written[VEC_PITCH_L1][23:9];
      end
      if (write_select[VEC_BASE_LO_L2]) begin
        vector_base_low_l2 <= written[VEC_BASE_LO_L2][31:9];
      end
      if (write_select[VEC_BASE_HI_L2]) begin
        vector_base_high_l2 <= written[VEC_BASE_HI_L2][7:0];
      end
      if (write_select[VEC_PITCH_L2]) begin
        vector_pitch_l2 <= written[VEC_PITCH_L2][23:9];
      end
      if (write_select[LUMA_BASE_A_LO]) begin
        luma_base_a_low <= written[LUMA_BASE_A_LO][31:8];
      end
      if (write_select[LUMA_BASE_A_HI]) begin
        luma_base_a_high <= written[LUMA_BASE_A_HI][7:0];
      end
      if (write_select[LUMA_BASE_B_LO]) begin
        luma_base_b_low <= written[LUMA_BASE_B_LO][31:8];
      end
      if (write_select[LUMA_BASE_B_HI]) begin
        luma_base_b_high <= written[LUMA_BASE_B_HI][7:0];
      end
      if (write_select[LUMA_PITCH]) begin
        luma_pitch <= written[LUMA_PITCH][23:8];
      end
    end
  end

  assign irq = status_done && irq_enable;

  // Present the registers as the core's configuration
  always_comb begin
    register_config = '0;
    register_config.width_blocks = width_blocks;
    register_config.height_blocks = height_blocks;
    register_config.phase = phase;
    register_config.error_limit = error_limit;
    register_config.sad_limit = sad_limit;
    register_config.stripe_x0 = {stripe_x0, 3'd0};
    register_config.frame_width = frame_width;
    register_config.frame_height = frame_height;
    register_config.vector_base_l0 = {vector_base_high_l0, vector_base_low_l0, 9'd0};
    register_config.vector_base_l1 = {vector_base_high_l1, vector_base_low_l1, 9'd0};
    register_config.vector_base_l2 = {vector_base_high_l2, vector_base_low_l2, 9'd0};
    register_config.vector_pitch_l0 = {vector_pitch_l0, 9'd0};
    register_config.vector_pitch_l1 = {vector_pitch_l1, 9'd0};
    register_config.vector_pitch_l2 = {vector_pitch_l2, 9'd0};
    register_config.luma_base_a = {luma_base_a_high, luma_base_a_low, 8'd0};
    register_config.luma_base_b = {luma_base_b_high, luma_base_b_low, 8'd0};
    register_config.luma_pitch = {luma_pitch, 8'd0};
  end

endmodule
