// Yildun-OCC top-level testbench

module yildun_occ_tb
  import occ_model_pkg::*;
  import occ_tb_pkg::*;
;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h00c;
  localparam logic [11:0] REG_PHASE = 12'h010;
  localparam logic [11:0] REG_ERROR_LIMIT = 12'h014;
  localparam logic [11:0] REG_SAD_LIMIT = 12'h018;
  localparam logic [11:0] REG_STRIPE_X0 = 12'h01c;
  localparam logic [11:0] REG_FRAME_DIMS = 12'h020;
  localparam logic [11:0] REG_VEC_BASE_L0_LO = 12'h030;
  localparam logic [11:0] REG_LUMA_BASE_A_LO = 12'h060;
  localparam logic [11:0] REG_LUMA_BASE_B_LO = 12'h068;
  localparam logic [11:0] REG_LUMA_PITCH = 12'h070;
  localparam logic [11:0] REG_CYCLES = 12'h080;
  localparam logic [11:0] REG_BAND_BLOCKS = 12'h084;
  localparam logic [11:0] REG_TILE_FETCHES = 12'h088;
  localparam logic [31:0] ID_VALUE = 32'h4f43_0100;

  // Status bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_AXI_ERROR = 32'h4;
  localparam logic [31:0] STATUS_START_IGNORED = 32'h8;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_IRQ_ENABLE = 32'h2;

  // Clocks and resets
  real period_ns = 0.888889;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Ports of the block
  logic [1:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [1:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [31:0] lbl_data;
  logic lbl_last;
  logic lbl_valid;
  logic lbl_ready;
  logic [287:0] pix_in = '0;
  logic [287:0] pix_out;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic cfg_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  // Run state
  string test_name = "workload";
  longint watchdog_cycles = 400000;
  longint clk_cycle = 0;
  realtime frame_start_time = 0;
  realtime previous_edge_time = 0;
  realtime measured_period = 1.0;
  int tile_bursts_at_start = 0;
  int irq_rises = 0;
  int core_reset_low_cycles = 0;
  int cfg_reset_low_cycles = 0;
  int pix_checked = 0;
  bit pix_walking = 0;
  int pix_walking_bit = 0;
  logic [287:0] pix_sampled[2] = '{default: '0};
  logic cfg_irq_previous = 1'b0;
  logic cfg_irq_at_clk = 1'b0;
  bit powered_up = 0;
  int label_wait_run = 0;
  int expected_band_blocks = 0;
  int parity_total[4] = '{default: 0};
  int shift_total_a[16] = '{default: 0};
  int shift_total_b[16] = '{default: 0};

  // Status events seen at the ports
  bit cfg_edge_next = 0;
  logic [1:0] core_reset_n_sampled = 2'b00;
  int last_words_taken = 0;
  realtime last_word_time = 0;
  logic last_word_rst_n = 1'b0;
  int error_responses_taken = 0;
  bit error_response_cfg_edge = 0;
  bit reset_after_error = 0;
  string edge_name[2] = '{"without", "with"};

  yildun_occ dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .lbl_data       (lbl_data),
    .lbl_last       (lbl_last),
    .lbl_valid      (lbl_valid),
    .lbl_ready      (lbl_ready),
    .pix_in         (pix_in),
    .pix_out        (pix_out),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_irq        (cfg_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  occ_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  occ_tb_label_checker u_labels (
    .clk       (clk),
    .rst_n     (rst_n),
    .lbl_data  (lbl_data),
    .lbl_last  (lbl_last),
    .lbl_valid (lbl_valid),
    .lbl_ready (lbl_ready)
  );

  occ_tb_axil_master u_axil (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awaddr    (s_axil_awaddr),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  // Core clock and its synchronous half-rate clock, rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Pass-through bus, scan outputs and port idling in core reset
  always @(posedge clk) begin
    clk_cycle++;
    bench_cycle = clk_cycle;

    // Period as simulated, after rounding to the time precision
    if (clk_cycle == 2) begin
      measured_period = $realtime - previous_edge_time;
    end
    previous_edge_time = $realtime;

    if (pix_checked >= 2 && pix_out != pix_sampled[1]) begin
      report_error("PIX_OUT is not PIX_IN of two cycles before");
    end
    pix_sampled[1] = pix_sampled[0];
    pix_sampled[0] = pix_in;
    pix_checked++;
    if (pix_walking) begin
      pix_in <= 288'd1 << pix_walking_bit;
      pix_walking_bit = (pix_walking_bit + 1) % 288;
    end else begin
      for (int k = 0; k < 9; k++) begin
        pix_in[32*k+:32] <= random_word(STREAM_BENCH);
      end
    end
    if (scan_out != '0) begin
      report_error("SCAN_OUT is not 0 in func mode");
    end
    core_reset_low_cycles = rst_n ? 0 : core_reset_low_cycles + 1;

    // Check the port handshakes in the synchronized core reset
    // rst_n is sampled before each edge, so that a change made at the edge cannot move the modeled reset
    // ahead of the synchronizer. Any value but 0 fails, an unknown one included. The first two cycles are
    // skipped because the synchronizer holds no sample of rst_n yet.
    if (clk_cycle > 2 && !core_reset_n_sampled[1]) begin
      if (lbl_valid === 1'b1 && lbl_ready === 1'b1) begin
        report_error("label word transferred during the synchronized core reset");
      end else if (lbl_valid !== 1'b0) begin
        report_error($sformatf("LBL_VALID %b during the synchronized core reset", lbl_valid));
      end
      if (m_axi_arvalid !== 1'b0) begin
        report_error($sformatf("ARVALID %b during the synchronized core reset", m_axi_arvalid));
      end
      if (m_axi_rready !== 1'b0) begin
        report_error($sformatf("RREADY %b during the synchronized core reset", m_axi_rready));
      end
    end
    core_reset_n_sampled = {core_reset_n_sampled[0], $sampled(rst_n)};

    if (core_reset_low_cycles > 7 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      report_error("AXI4-Lite slave ready during core reset");
    end

    // An interrupt rises in a core reset only for a last word that the core took as the reset began
    if (powered_up && cfg_rst_n && cfg_irq && !cfg_irq_at_clk && core_reset_low_cycles >= 4 &&
        (last_words_taken == 0 || $realtime - last_word_time > 6.5 * period_ns)) begin
      report_error($sformatf("CFG_IRQ rose %0d clk edges into a core reset with no last label word before it",
                             core_reset_low_cycles - 1));
    end
    cfg_irq_at_clk = cfg_irq;

    // Tile beats taken while the label stream has waited two cycles or more
    if (m_axi_rvalid && m_axi_rready && m_axi_rid[0] && label_wait_run >= 2) begin
      tile_beats_in_label_waits++;
    end
    label_wait_run = (lbl_valid && !lbl_ready) ? label_wait_run + 1 : 0;
    if (clk_cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired after %0d cycles in test %s", clk_cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Mark the clk edges that are also cfg_clk edges
  always @(negedge clk) begin
    cfg_edge_next = !cfg_clk;
  end

  // Count the last label words transferred
  // Every transfer counts whatever rst_n did before it, because the port must offer no word that the core
  // then drops.
  always @(posedge clk) begin
    if (lbl_valid && lbl_ready && lbl_last) begin
      last_words_taken++;
      last_word_time = $realtime;
      last_word_rst_n = rst_n;
    end
  end

  // Count error responses, and drop rst_n in the cycle after one when asked to
  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready && m_axi_rresp != 2'b00) begin
      error_responses_taken++;
      error_response_cfg_edge = cfg_edge_next;
      if (reset_after_error) begin
        #(period_ns * 0.3);
        rst_n = 1'b0;
        reset_after_error = 0;
      end
    end
  end

  // Configuration port idle in its reset, and interrupt edges
  always @(posedge cfg_clk) begin
    cfg_reset_low_cycles = cfg_rst_n ? 0 : cfg_reset_low_cycles + 1;
    if (cfg_reset_low_cycles > 3) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        report_error("AXI4-Lite slave active during configuration reset");
      end
      if (cfg_irq) begin
        report_error("CFG_IRQ high during configuration reset");
      end
    end
    if (cfg_irq && !cfg_irq_previous) begin
      irq_rises++;
    end
    cfg_irq_previous = cfg_irq;
  end

  // Clock waits
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Both resets from power-up
  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_cycles(8);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_cycles(4);
  endtask

  // Scene preparation
  task automatic prepare_objects(string name, model_config_t value, int seed, int count, int largest_motion,
                                 int smallest_size, int largest_size);
    scene.set_geometry(value);
    scene.scene_objects(seed, count, largest_motion, smallest_size, largest_size);
    scene.model_run();
    scene.layout_memory(64'h9a_0000_0000, 0);
    scene.build_memory();
    scene.print_model_figures(name);
  endtask

  task automatic prepare_random(string name, model_config_t value, int seed, int vector_range, int extreme_percent,
                                int error_range);
    scene.set_geometry(value);
    scene.scene_random(seed, vector_range, extreme_percent, error_range);
    scene.run_model_at_median();
    scene.layout_memory(64'h3c_8000_0000, 1);
    scene.build_memory();
    scene.print_model_figures(name);
  endtask

  // Far-apart candidates: at phase 0 every forward projection hits its own block, at 63 every backward one
  task automatic prepare_scattered(string name, model_config_t value, int seed, int forward_range,
                                   int backward_range);
    scene.set_geometry(value);
    scene.scene_random(seed, 4, 0, 1023);
    scene.scatter_vectors(forward_range, backward_range);
    scene.run_model_at_median();
    scene.layout_memory(64'h5e_0000_0000, 0);
    scene.build_memory();
    scene.print_model_figures(name);
  endtask

  function automatic void expect_band(string name);
    if (scene.band_count[0] == 0) begin
      report_error($sformatf("%s: scene has no level-0 band blocks", name));
    end
  endfunction

  function automatic void add_coverage();
    for (int bin = 0; bin < 4; bin++) begin
      parity_total[bin] += scene.parity_bins[bin];
    end
    for (int bin = 0; bin < 16; bin++) begin
      shift_total_a[bin] += scene.shift_bins_a[bin];
      shift_total_b[bin] += scene.shift_bins_b[bin];
    end
  endfunction

  // Configuration registers from the model's frame
  task automatic program_frame_body();
    u_axil.write(REG_FRAME_SIZE, {6'd0, 10'(scene.level_height[0]), 6'd0, 10'(scene.level_width[0])});
    u_axil.write(REG_PHASE, 32'(scene.configuration.phase));
    u_axil.write(REG_ERROR_LIMIT, 32'(scene.configuration.error_limit));
    u_axil.write(REG_SAD_LIMIT, 32'(scene.configuration.sad_limit));
    u_axil.write(REG_STRIPE_X0, 32'(scene.configuration.stripe_x0));
    u_axil.write(REG_FRAME_DIMS, {2'd0, 14'(scene.frame_height), 2'd0, 14'(scene.frame_width)});
    for (int level = 0; level < 3; level++) begin
      u_axil.write(REG_VEC_BASE_L0_LO + 12'(16 * level), vector_base[level][31:0]);
      u_axil.write(REG_VEC_BASE_L0_LO + 12'(16 * level + 4), {24'd0, vector_base[level][39:32]});
      u_axil.write(REG_VEC_BASE_L0_LO + 12'(16 * level + 8), vector_pitch[level][31:0]);
    end
    u_axil.write(REG_LUMA_BASE_A_LO, luma_base[0][31:0]);
    u_axil.write(REG_LUMA_BASE_A_LO + 12'd4, {24'd0, luma_base[0][39:32]});
    u_axil.write(REG_LUMA_BASE_B_LO, luma_base[1][31:0]);
    u_axil.write(REG_LUMA_BASE_B_LO + 12'd4, {24'd0, luma_base[1][39:32]});
    u_axil.write(REG_LUMA_PITCH, luma_pitch[31:0]);
  endtask

  // Expect the model's words on the label stream
  function automatic void arm_labels();
    for (int index = 0; index < scene.output_word_count; index++) begin
      expected_words[index] = scene.output_words[index];
    end
    expected_count = scene.output_word_count;
    expected_band_blocks = scene.band_count[0] + scene.band_count[1];
    label_index = 0;
    label_done = 0;
    label_armed = 1;
  endfunction

  task automatic start_frame(bit irq_enable);
    arm_labels();
    tile_bursts_at_start = tile_bursts;
    u_axil.write(REG_CTRL, CTRL_START | (irq_enable ? CTRL_IRQ_ENABLE : 32'd0));
    frame_start_time = u_axil.write_accept_time;
  endtask

  task automatic wait_labels(string name, int timeout_cycles);
    int cycles;
    cycles = 0;
    while (!label_done && cycles < timeout_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (!label_done) begin
      report_error($sformatf("%s: %0d of %0d label words after %0d cycles", name, label_index, expected_count,
                             cycles));
    end
  endtask

  function automatic int frame_cycles();
    return int'((last_label_time - frame_start_time) / measured_period);
  endfunction

  // Status and counters after the last label
  task automatic check_frame_end_body(string name, bit irq_enable);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] band_blocks;
    logic [31:0] tile_fetches;
    int measured;
    int polls;
    measured = frame_cycles();
    status = '0;
    polls = 0;
    while (!status[1] && polls < 40) begin
      u_axil.read(REG_STATUS, status);
      polls++;
    end
    if (status[0] || !status[1]) begin
      report_error($sformatf("%s: STATUS 0x%08h after the last label", name, status));
    end
    cfg_cycles(2);
    if (cfg_irq != irq_enable) begin
      report_error($sformatf("%s: CFG_IRQ is %0d with DONE set and IRQ_ENABLE %0d", name, cfg_irq, irq_enable));
    end
    u_axil.read(REG_CYCLES, cycles);
    u_axil.read(REG_BAND_BLOCKS, band_blocks);
    u_axil.read(REG_TILE_FETCHES, tile_fetches);
    if (band_blocks != 32'(expected_band_blocks)) begin
      report_error($sformatf("%s: BAND_BLOCKS %0d, model %0d", name, band_blocks, expected_band_blocks));
    end
    if (tile_fetches != 32'(tile_bursts - tile_bursts_at_start)) begin
      report_error($sformatf("%s: TILE_FETCHES %0d, bursts seen %0d", name, tile_fetches,
                             tile_bursts - tile_bursts_at_start));
    end
    if (int'(cycles) > measured + 16 || int'(cycles) < measured - 16) begin
      report_error($sformatf("%s: CYCLES %0d, measured from the start write %0d", name, cycles, measured));
    end
    $display("FRAME %s: %0d words, %0d cycles (CYCLES %0d), %0d tile bursts, %0d band blocks", name, expected_count,
             measured, cycles, tile_fetches, band_blocks);
  endtask

  task automatic clear_status();
    u_axil.write(REG_STATUS, STATUS_DONE | STATUS_AXI_ERROR | STATUS_START_IGNORED);
  endtask

  // One frame from programming to its counters
  task automatic run_frame_body(string name, bit irq_enable, int timeout_cycles);
    program_frame_body();
    clear_status();
    start_frame(irq_enable);
    wait_labels(name, timeout_cycles);
    check_frame_end_body(name, irq_enable);
    add_coverage();
  endtask

  // Frame steps served by one process, so that each call site stays small
  localparam int STEP_PROGRAM = 1;
  localparam int STEP_CHECK = 2;
  localparam int STEP_RUN = 3;

  int step_request = 0;
  string step_name = "";
  bit step_irq_enable = 0;
  int step_timeout = 0;

  initial begin
    forever begin
      wait (step_request != 0);
      case (step_request)
        STEP_PROGRAM: program_frame_body();
        STEP_CHECK: check_frame_end_body(step_name, step_irq_enable);
        default: run_frame_body(step_name, step_irq_enable, step_timeout);
      endcase
      step_request = 0;
    end
  end

  task automatic request_step(int step, string name, bit irq_enable, int timeout_cycles);
    step_name = name;
    step_irq_enable = irq_enable;
    step_timeout = timeout_cycles;
    step_request = step;
    wait (step_request == 0);
  endtask

  task automatic program_frame();
    request_step(STEP_PROGRAM, "", 0, 0);
  endtask

  task automatic check_frame_end(string name, bit irq_enable);
    request_step(STEP_CHECK, name, irq_enable, 0);
  endtask

  task automatic run_frame(string name, bit irq_enable, int timeout_cycles);
    request_step(STEP_RUN, name, irq_enable, timeout_cycles);
  endtask

  // Base and pitch registers of a mapped frame
  task automatic program_layout(memory_layout_t layout);
    for (int level = 0; level < 3; level++) begin
      u_axil.write(REG_VEC_BASE_L0_LO + 12'(16 * level), layout.vector_base[level][31:0]);
      u_axil.write(REG_VEC_BASE_L0_LO + 12'(16 * level + 4), {24'd0, layout.vector_base[level][39:32]});
      u_axil.write(REG_VEC_BASE_L0_LO + 12'(16 * level + 8), layout.vector_pitch[level][31:0]);
    end
    u_axil.write(REG_LUMA_BASE_A_LO, layout.luma_base[0][31:0]);
    u_axil.write(REG_LUMA_BASE_A_LO + 12'd4, {24'd0, layout.luma_base[0][39:32]});
    u_axil.write(REG_LUMA_BASE_B_LO, layout.luma_base[1][31:0]);
    u_axil.write(REG_LUMA_BASE_B_LO + 12'd4, {24'd0, layout.luma_base[1][39:32]});
    u_axil.write(REG_LUMA_PITCH, layout.luma_pitch[31:0]);
  endtask

  // Sustained throughput from cold caches. Frames of one moving scene run back to back until
  // SUSTAINED_CYCLES have passed. Each frame is mapped and its bases written while the one before
  // runs, and it starts on that frame's interrupt. Frames alternate between two memory regions, and
  // the region of the frame before last is unmapped, so a read of a stale base is reported.
  localparam int SUSTAINED_CYCLES = 40000;
  localparam longint unsigned WORKLOAD_REGION = 64'h9a_0000_0000;
  localparam longint unsigned REGION_SIZE = 64'h4000_0000;

  task automatic test_workload();
    memory_layout_t running;
    memory_layout_t next;
    realtime first_start;
    realtime frame_end;
    string name;
    int frames;
    int blocks;
    int cycles;
    int gap_cycles;
    int band_blocks[2];
    int model_tiles;
    int tiles_before;
    int low_before;
    int vector_beats_before;
    int polls;
    scene.jitter_percent = 10;
    prepare_objects("workload 0", make_config(56, 20, 24, 400, 300, 0, 448, 160), 133, 12, 12, 24, 96);
    scene.tile_count(33);
    scene.print_tile_figures("workload 0");
    band_blocks[0] = scene.band_count[0];
    band_blocks[1] = scene.band_count[1];
    model_tiles = scene.tile_misses;
    gap_cycles = 0;
    low_before = rready_low_cycles;
    vector_beats_before = vector_beats;
    tiles_before = tile_bursts;
    program_frame();
    clear_status();
    start_frame(1);
    first_start = frame_start_time;
    frames = 1;
    name = "workload 0";
    while (1) begin

      // Map and program the next frame while this one runs
      running = current_layout();
      scene.advance_scene();
      scene.model_run();
      scene.tile_count(33);
      drop_memory(WORKLOAD_REGION + REGION_SIZE * longint'(frames % 2), REGION_SIZE);
      scene.layout_memory(WORKLOAD_REGION + REGION_SIZE * longint'(frames % 2), 0);
      scene.add_memory();
      next = current_layout();
      use_layout(running);
      program_layout(next);

      wait_labels(name, 100000);
      frame_end = last_label_time;
      if ((frame_end - first_start) / measured_period >= real'(SUSTAINED_CYCLES) || error_count > 0) begin
        break;
      end
      $display("FRAME %s: %0d words, %0d cycles, %0d tile bursts, %0d band blocks", name, expected_count,
               frame_cycles(), tile_bursts - tile_bursts_at_start, expected_band_blocks);

      // Start on the interrupt, then clear DONE
      polls = 0;
      while (!cfg_irq && polls < 1000) begin
        @(posedge cfg_clk);
        polls++;
      end
      if (!cfg_irq) begin
        report_error($sformatf("%s: no interrupt after the last label", name));
        break;
      end
      name = $sformatf("workload %0d", frames);
      scene.print_model_figures(name);
      scene.print_tile_figures(name);
      use_layout(next);
      start_frame(1);
      gap_cycles += int'((frame_start_time - frame_end) / measured_period);
      u_axil.write(REG_STATUS, STATUS_DONE);
      band_blocks[0] += scene.band_count[0];
      band_blocks[1] += scene.band_count[1];
      model_tiles += scene.tile_misses;
      frames++;
    end
    check_frame_end(name, 1);

    // Figures over the whole run, from the first start to the last label
    blocks = frames * scene.total_blocks();
    cycles = int'((frame_end - first_start) / measured_period);
    for (int level = 1; level >= 0; level--) begin
      $display("FIGURE band_density_level%0d_pct %0.1f", level, 100.0 * real'(band_blocks[level]) /
               real'(frames * scene.level_width[level] * scene.level_height[level]));
    end
    $display("FIGURE frames %0d", frames);
    $display("FIGURE blocks %0d", blocks);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE cycles_per_block %0.2f", real'(cycles) / real'(blocks));
    $display("FIGURE frame_gap_cycles %0d", gap_cycles / (frames > 1 ? frames - 1 : 1));
    $display("FIGURE tile_fetches %0d", tile_bursts - tiles_before);
    $display("FIGURE model_tile_fetches %0d", model_tiles);
    $display("FIGURE rready_low_cycles %0d", rready_low_cycles - low_before);
    $display("FIGURE vector_beats %0d", vector_beats - vector_beats_before);
    $display("FIGURE most_outstanding %0d", most_outstanding);
    if (cycles < SUSTAINED_CYCLES) begin
      report_error($sformatf("workload: %0d cycles, short of the %0d-cycle run", cycles, SUSTAINED_CYCLES));
    end
    if (cycles > 27 * blocks) begin
      $display("NOTE workload takes %0d cycles, over the 27-cycle budget of %0d", cycles, 27 * blocks);
    end
  endtask

  // Interpolator drops ready on a quarter of the cycles
  task automatic test_backpressure();
    label_ready_low_percent = 25;
    scene.jitter_percent = 10;
    prepare_objects("backpressure", make_config(32, 12, 40, 400, 300, 0, 256, 96), 5, 5, 12, 24, 80);
    run_frame("backpressure", 1, 200000);
    prepare_random("backpressure random", make_config(20, 8, 13, 500, 0, 0, 160, 64), 7, 40, 2, 1023);
    run_frame("backpressure random", 0, 200000);

    // Tile misses against a memory of short latency and runs of low ready, so fills land while the
    // output holds the refiner, also in the last held cycle
    memory_latency = 12;
    label_ready_low_percent = 0;
    label_ready_burst_percent = 50;
    label_ready_burst_longest = 6;
    tile_beats_in_label_waits = 0;
    prepare_objects("backpressure short latency", make_config(512, 4, 40, 400, 300, 0, 4096, 32), 9, 16, 24, 16, 64);
    run_frame("backpressure short latency", 0, 200000);
    $display("FIGURE tile_beats_in_label_waits %0d", tile_beats_in_label_waits);
    if (tile_beats_in_label_waits == 0) begin
      report_error("backpressure short latency: no tile beat arrived while the label stream waited");
    end
    label_ready_burst_percent = 0;
    memory_latency = 160;
    $display("FIGURE label_ready_low_cycles %0d", label_ready_low_cycles);
    $display("FIGURE label_hold_cycles %0d", label_hold_cycles);
    if (label_hold_cycles == 0) begin
      report_error("no label word waited for LBL_READY");
    end
  endtask

  // Labels under way at a reset of either domain
  task automatic wait_mid_frame(string name);
    int cycles;
    cycles = 0;
    while (label_index < expected_count / 2 && cycles < 100000) begin
      @(posedge clk);
      cycles++;
    end
    if (label_index < expected_count / 2) begin
      report_error($sformatf("%s: frame did not reach its middle", name));
    end
  endtask

  // Core reset alone, mid-frame and mid-access
  task automatic test_reset_core();
    realtime release_time;
    bit write_done;
    logic [31:0] status;
    logic [31:0] data;
    bit completed;
    int rises_before;
    scene.jitter_percent = 10;
    prepare_objects("reset_core", make_config(16, 8, 20, 400, 300, 0, 128, 64), 3, 4, 10, 16, 48);
    program_frame();
    clear_status();

    // Reset during a configuration write in a running frame
    rises_before = irq_rises;
    start_frame(1);
    wait_mid_frame("reset_core 1");
    write_done = 0;
    fork
      begin
        u_axil.write(REG_SAD_LIMIT, 32'(scene.configuration.sad_limit));
        write_done = 1;
      end
    join_none
    cfg_cycles(1);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clk_cycles(6);
    label_armed = 0;
    clk_cycles(10);

    // Status read in the first cycle after the reset
    @(posedge cfg_clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    u_axil.read(REG_STATUS, status);
    wait (write_done);
    if ((status & (STATUS_BUSY | STATUS_DONE)) != 0) begin
      report_error($sformatf("reset_core: STATUS 0x%08h after the core reset", status));
    end
    u_axil.expect_value(REG_SAD_LIMIT, 32'(scene.configuration.sad_limit), 32'h3fff, "SAD_LIMIT after core reset");
    clk_cycles(200);
    if (irq_rises != rises_before || cfg_irq) begin
      report_error("reset_core: interrupt for the abandoned frame");
    end

    // Fresh frame
    start_frame(1);
    wait_labels("reset_core 2", 100000);
    check_frame_end("reset_core 2", 1);
    clear_status();

    // Start written during the reset is taken once the core is out of it
    rises_before = irq_rises;
    start_frame(1);
    wait_mid_frame("reset_core 3");
    #(period_ns * 0.6);
    rst_n = 1'b0;
    clk_cycles(10);
    label_armed = 0;
    arm_labels();
    tile_bursts_at_start = tile_bursts;
    fork
      u_axil.write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE);
      begin
        clk_cycles(14);
        #(period_ns * 0.2);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    frame_start_time = u_axil.write_accept_time;
    if (u_axil.write_accept_time < release_time) begin
      report_error("reset_core: start accepted during the core reset");
    end
    wait_labels("reset_core 4", 100000);
    check_frame_end("reset_core 4", 1);
    if (irq_rises != rises_before + 1) begin
      report_error($sformatf("reset_core: %0d interrupts for one finished frame", irq_rises - rises_before));
    end
    clear_status();

    // Start in the first cycle after the reset ends
    rises_before = irq_rises;
    start_frame(1);
    wait_mid_frame("reset_core 5");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clk_cycles(6);
    label_armed = 0;
    clk_cycles(9);
    @(posedge cfg_clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
    arm_labels();
    tile_bursts_at_start = tile_bursts;
    u_axil.write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE);
    frame_start_time = u_axil.write_accept_time;
    wait_labels("reset_core 6", 100000);
    check_frame_end("reset_core 6", 1);
    if (irq_rises != rises_before + 1) begin
      report_error($sformatf("reset_core: %0d interrupts for one finished frame", irq_rises - rises_before));
    end
    u_axil.read_checked(REG_ID, data, completed);
    if (data != ID_VALUE) begin
      report_error("reset_core: ID wrong after the resets");
    end

    memory_latency = 40;
    prepare_random("reset_core small", make_config(8, 4, 60, 200, 0, 0, 64, 32), 37, 30, 1, 1023);
    program_frame();
    reset_at_start_write();
    reset_at_last_label();
    reset_after_error_response();
    reset_with_address_waiting();
    memory_latency = 160;
  endtask

  // BUSY stays 1 and DONE 0 until the last label word, which ends the frame
  task automatic poll_busy(string name);
    logic [31:0] status;
    int polls;
    polls = 0;
    while (!label_done && polls < 2000) begin
      u_axil.read(REG_STATUS, status);
      if (u_axil.read_accept_time < last_label_time || !label_done) begin
        if (!status[0] || status[1]) begin
          report_error($sformatf("%s: STATUS 0x%08h before the last label", name, status));
        end
      end
      cfg_cycles(20);
      polls++;
    end
  endtask

  // Start write against rst_n falling from three clk cycles before to three after the write is presented.
  // The synchronized core reset begins at the second clk edge after the fall. A start taken before that
  // edge is abandoned with the frame; one taken at or after it runs exactly once after the reset.
  task automatic reset_at_start_write();
    realtime fall_time;
    realtime release_time;
    logic [31:0] status;
    int rises_before;
    int kept;
    string name;
    kept = 0;
    for (int offset = 2; offset <= 8; offset++) begin
      name = $sformatf("reset_core start %0d", offset - 5);
      clear_status();
      rises_before = irq_rises;
      arm_labels();
      tile_bursts_at_start = tile_bursts;

      // The write task presents the start on the fifth clk edge from here, a falling cfg_clk edge
      @(posedge cfg_clk);
      fork
        begin
          clk_cycles(4);
          u_axil.write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE);
        end
        begin
          clk_cycles(offset);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          fall_time = $realtime;
          clk_cycles(16);
          #(period_ns * 0.3);
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join

      // Taken before the core reset began: abandoned
      if (u_axil.write_accept_time < fall_time + period_ns) begin
        label_armed = 0;
        clk_cycles(40);
        u_axil.read(REG_STATUS, status);
        if ((status & (STATUS_BUSY | STATUS_DONE)) != 0 || irq_rises != rises_before) begin
          report_error($sformatf("%s: STATUS 0x%08h after a reset that abandoned the frame", name, status));
        end
        $display("NOTE %s: start taken %0.1f ns after rst_n fell, before the core reset, frame abandoned", name,
                 u_axil.write_accept_time - fall_time);
        continue;
      end

      // Taken once the core reset began: one frame after the reset
      if (u_axil.write_accept_time < release_time) begin
        kept++;
        frame_start_time = release_time;
        $display("NOTE %s: start taken %0.1f ns after rst_n fell and kept", name, u_axil.write_accept_time - fall_time);
      end else begin
        frame_start_time = u_axil.write_accept_time;
        $display("NOTE %s: start taken after the reset", name);
      end
      poll_busy(name);
      wait_labels(name, 100000);
      check_frame_end(name, 1);
      clk_cycles(400);
      u_axil.read(REG_STATUS, status);
      if (status[0] || irq_rises != rises_before + 1) begin
        report_error($sformatf("%s: STATUS 0x%08h and %0d interrupts after the frame", name, status,
                               irq_rises - rises_before));
      end
    end
    if (kept == 0) begin
      report_error("reset_core: no start was taken as the core reset began");
    end
  endtask

  // Core reset against the last label word, rst_n falling from four clk cycles before to three after the edge
  // at which the word is offered with ready, at both cfg_clk phases of that edge. A last word transferred at
  // the port gives DONE and one interrupt, and a frame that the reset kept from its last word gives neither.
  // The sweep reaches four cases at each phase: a word kept back by the reset, a word taken with rst_n
  // already low, a word taken with rst_n falling in the next cycle, and a word offered at the third edge
  // after rst_n falls, which the port must not transfer.
  localparam int LAST_KEPT_BACK = 0;
  localparam int LAST_TAKEN_IN_RESET = 1;
  localparam int LAST_TAKEN_BEFORE_RESET = 2;
  localparam int LAST_AT_THIRD_EDGE = 3;
  localparam int LAST_TAKEN_LATER_RESET = 4;

  task automatic reset_at_last_label();
    logic [31:0] status;
    realtime fall_time;
    realtime offer_time;
    bit offer_cfg_edge;
    bit held_before_offer;
    bit third_edge;
    bit reached[2][5];
    string case_name[5];
    string ordinal[4];
    string side;
    string fall_note;
    int rises_before;
    int words_before;
    int taken;
    int rises;
    int kind;
    int cycles;
    case_name = '{"last word kept back by the reset", "last word taken with rst_n low",
                  "last word taken, core reset in the cycle after it",
                  "last word offered at the third edge after rst_n falls", "last word taken, core reset later"};
    ordinal = '{"first", "second", "third", "fourth"};
    reached = '{default: '{default: 0}};
    label_hold_last = 1;
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = -4; offset <= 3; offset++) begin
        clear_status();
        rises_before = irq_rises;
        words_before = last_words_taken;
        label_release_last = 0;
        start_frame(1);

        // Last word waiting at the port
        cycles = 0;
        while (!(lbl_valid && lbl_last && !lbl_ready) && cycles < 100000) begin
          @(posedge clk);
          cycles++;
        end
        if (cycles >= 100000) begin
          report_error("reset_core last label: last word never presented");
        end

        // Ready sampled at the fourth edge, rst_n falling in the cycle given by the offset from it
        @(posedge cfg_clk);
        clk_cycles(parity);
        for (int cycle = 0; cycle <= 7; cycle++) begin
          #(period_ns * 0.3);
          if (cycle == 2) begin
            held_before_offer = lbl_valid && lbl_last && !lbl_ready;
            label_release_last = 1;
          end
          if (cycle == 4 + offset) begin
            rst_n = 1'b0;
            fall_time = $realtime;
          end
          @(posedge clk);
          if (cycle == 3) begin
            offer_cfg_edge = cfg_edge_next;
            offer_time = $realtime;
          end
        end
        clk_cycles(16);
        label_armed = 0;
        #(period_ns * 0.3);
        rst_n = 1'b1;
        clk_cycles(40);

        // DONE and one interrupt exactly when the core took the last word, never BUSY afterwards
        u_axil.read(REG_STATUS, status);
        taken = last_words_taken - words_before;
        rises = irq_rises - rises_before;
        side = "after";
        if (offset < 0) begin
          side = "before";
        end
        fall_note = $sformatf("offered at a clk edge %s a cfg_clk edge, rst_n falling in the %s cycle %s it",
                              edge_name[offer_cfg_edge], ordinal[(offset < 0) ? -offset - 1 : offset], side);
        if (taken > 1 || status[0] || status[1] != (taken == 1) || rises != taken) begin
          report_error($sformatf("reset_core last label: %0d last words taken, STATUS 0x%08h, %0d interrupts, %s",
                                 taken, status, rises, fall_note));
        end

        // Case as seen at the port
        third_edge = offer_time > fall_time + 2.0 * period_ns && offer_time < fall_time + 3.0 * period_ns;
        if (third_edge && held_before_offer) begin
          kind = LAST_AT_THIRD_EDGE;
        end else if (taken == 0) begin
          kind = LAST_KEPT_BACK;
        end else if (!last_word_rst_n) begin
          kind = LAST_TAKEN_IN_RESET;
        end else if (fall_time < last_word_time + period_ns) begin
          kind = LAST_TAKEN_BEFORE_RESET;
        end else begin
          kind = LAST_TAKEN_LATER_RESET;
        end
        reached[offer_cfg_edge][kind] = 1;

        // Expect the word at the third edge kept back, with no DONE and no interrupt
        if (kind == LAST_AT_THIRD_EDGE && (taken != 0 || status[1] || rises != 0)) begin
          report_error($sformatf("reset_core last label: %0d taken at the third edge, STATUS 0x%08h, %0d interrupts",
                                 taken, status, rises));
        end
        $display("NOTE reset_core last label: %s,", fall_note);
        $display("NOTE   %s, %0d last words at the port, DONE %0d, %0d interrupts", case_name[kind], taken, status[1],
                 rises);
      end
    end
    label_hold_last = 0;
    label_release_last = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 4; k++) begin
        if (!reached[phase][k]) begin
          report_error($sformatf("reset_core last label: no case of %s at a clk edge %s a cfg_clk edge", case_name[k],
                                 edge_name[phase]));
        end
      end
    end
  endtask

  // Core reset in the cycle after an error response is taken, at both cfg_clk phases of that beat. The
  // error sets AXI_ERROR although the reset abandons the frame.
  task automatic reset_after_error_response();
    logic [31:0] status;
    bit reached[2];
    int responses_before;
    int cycles;
    reached = '{default: 0};
    for (int parity = 0; parity < 2; parity++) begin
      clear_status();
      start_frame(1);
      responses_before = error_responses_taken;
      reset_after_error = 1;
      u_memory.single_error_parity = parity;

      // The port monitor drops rst_n after the error beat
      cycles = 0;
      while (reset_after_error && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      if (reset_after_error) begin
        report_error("reset_core error response: no error beat taken");
        reset_after_error = 0;
        u_memory.single_error_parity = -1;
      end
      clk_cycles(16);
      label_armed = 0;
      #(period_ns * 0.3);
      rst_n = 1'b1;
      clk_cycles(40);

      // AXI_ERROR set, the frame abandoned
      u_axil.read(REG_STATUS, status);
      if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_AXI_ERROR)) != STATUS_AXI_ERROR ||
          error_responses_taken != responses_before + 1) begin
        report_error($sformatf("reset_core error response: STATUS 0x%08h after %0d error responses and a core reset",
                               status, error_responses_taken - responses_before));
      end
      reached[error_response_cfg_edge] = 1;
      $display("NOTE reset_core error response: taken at a clk edge %s a cfg_clk edge, rst_n falling in the next",
               edge_name[error_response_cfg_edge]);
      $display("NOTE   cycle, STATUS 0x%08h after the reset", status);
    end
    if (!reached[0] || !reached[1]) begin
      report_error("reset_core error response: the beats do not reach both cfg_clk phases");
    end
  endtask

  // Core reset while an address waits for ARREADY. ARVALID must fall with the synchronized reset although
  // the memory never took the address, and the frame is abandoned.
  task automatic reset_with_address_waiting();
    logic [31:0] status;
    bit waiting;
    int rises_before;
    int cycles;
    clear_status();
    rises_before = irq_rises;
    start_frame(1);
    clk_cycles(20);

    // Withhold ARREADY until an address waits
    memory_ar_hold = 1;
    cycles = 0;
    while (!(m_axi_arvalid && !m_axi_arready) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end

    // Reset with the address still waiting
    clk_cycles(2);
    #(period_ns * 0.3);
    waiting = m_axi_arvalid && !m_axi_arready;
    if (!waiting) begin
      report_error("reset_core address waiting: no address waited for ARREADY");
    end
    rst_n = 1'b0;
    clk_cycles(16);
    memory_ar_hold = 0;
    label_armed = 0;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    clk_cycles(40);

    // Frame abandoned without an interrupt
    u_axil.read(REG_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_DONE)) != 0 || irq_rises != rises_before) begin
      report_error($sformatf("reset_core address waiting: STATUS 0x%08h and %0d interrupts after the reset", status,
                             irq_rises - rises_before));
    end
    $display("NOTE reset_core address waiting: rst_n fell with an address waiting, STATUS 0x%08h after the reset",
             status);
  endtask

  // Configuration reset alone while a frame runs
  task automatic test_reset_cfg();
    logic [31:0] status;
    logic [31:0] data;
    bit completed;
    int rises_before;
    scene.jitter_percent = 10;
    prepare_objects("reset_cfg", make_config(24, 12, 44, 400, 300, 0, 192, 96), 11, 5, 10, 16, 64);
    program_frame();
    clear_status();
    rises_before = irq_rises;
    start_frame(1);

    // Reset during a scene.configuration write, early in the frame
    clk_cycles(300);
    fork
      u_axil.write_strobe(REG_ERROR_LIMIT, 32'h155, 4'hf, 0, completed);
      begin
        cfg_cycles(1);
        #(period_ns * 0.7);
        cfg_rst_n = 1'b0;
      end
    join
    cfg_cycles(6);

    // Read and write in the first cycle after the reset
    #(period_ns * 0.5);
    cfg_rst_n = 1'b1;
    fork
      u_axil.read(REG_FRAME_SIZE, data);
      u_axil.write(REG_PHASE, 32'd7);
    join
    if (data != 32'd0) begin
      report_error($sformatf("reset_cfg: FRAME_SIZE 0x%08h after the configuration reset", data));
    end
    u_axil.expect_value(REG_CTRL, 32'd0, 32'hffff_ffff, "CTRL after configuration reset");
    u_axil.expect_value(REG_PHASE, 32'd7, 32'hffff_ffff, "PHASE written after configuration reset");
    u_axil.expect_value(REG_ERROR_LIMIT, 32'd0, 32'hffff_ffff, "ERROR_LIMIT after configuration reset");
    u_axil.expect_value(REG_STATUS, 32'd0, STATUS_DONE | STATUS_AXI_ERROR | STATUS_START_IGNORED,
                        "STATUS after configuration reset");
    if (label_done) begin
      report_error("reset_cfg: frame ended before the reset test");
    end

    // The frame ends on its copied scene.configuration, DONE without interrupt
    wait_labels("reset_cfg 1", 100000);
    status = '0;
    for (int polls = 0; polls < 40 && !status[1]; polls++) begin
      u_axil.read(REG_STATUS, status);
    end
    if (!status[1] || status[0]) begin
      report_error($sformatf("reset_cfg: STATUS 0x%08h after the frame", status));
    end
    cfg_cycles(2);
    if (cfg_irq || irq_rises != rises_before) begin
      report_error("reset_cfg: interrupt with IRQ_ENABLE reset");
    end

    // Enable again raises the interrupt
    u_axil.write(REG_CTRL, CTRL_IRQ_ENABLE);
    cfg_cycles(3);
    if (!cfg_irq) begin
      report_error("reset_cfg: no interrupt once IRQ_ENABLE is set again");
    end
    u_axil.write(REG_STATUS, STATUS_DONE);
    cfg_cycles(3);
    if (cfg_irq) begin
      report_error("reset_cfg: interrupt stays after DONE is cleared");
    end

    // Reset while idle, then an access in its first cycle
    @(posedge cfg_clk);
    #(period_ns * 0.2);
    cfg_rst_n = 1'b0;
    cfg_cycles(5);
    #(period_ns * 0.1);
    cfg_rst_n = 1'b1;
    u_axil.read_checked(REG_ID, data, completed);
    if (data != ID_VALUE) begin
      report_error($sformatf("reset_cfg: ID 0x%08h in the first access", data));
    end

    // Fresh frame on the programmed scene.configuration
    prepare_random("reset_cfg fresh", make_config(12, 8, 50, 300, 0, 0, 96, 64), 23, 48, 1, 1023);
    rises_before = irq_rises;
    run_frame("reset_cfg fresh", 1, 100000);
    if (irq_rises != rises_before + 1) begin
      report_error("reset_cfg: fresh frame interrupt count");
    end
  endtask

  // Read gaps, interleaving, withheld address ready and error responses
  task automatic test_axi_stress();
    logic [31:0] status;
    int low_before;
    int beats_before;
    scene.jitter_percent = 10;
    memory_gap_percent = 30;
    memory_random_interleave = 1;
    memory_arready_low_percent = 20;
    memory_rid_upper_random = 1;
    prepare_objects("axi_stress", make_config(32, 8, 30, 400, 300, 0, 256, 64), 17, 6, 12, 16, 64);
    run_frame("axi_stress", 0, 200000);
    u_axil.expect_value(REG_STATUS, 32'd0, STATUS_AXI_ERROR, "AXI_ERROR after a clean frame");
    if (interleaved_switches == 0) begin
      report_error("axi_stress: no interleaving of the two read IDs");
    end

    // Error responses set AXI_ERROR, data used as returned
    memory_error_percent = 5;
    prepare_random("axi_stress errors", make_config(16, 8, 9, 500, 0, 0, 128, 64), 29, 40, 2, 1023);
    run_frame("axi_stress errors", 0, 200000);
    u_axil.expect_value(REG_STATUS, STATUS_AXI_ERROR, STATUS_AXI_ERROR, "AXI_ERROR after error responses");
    u_axil.write(REG_STATUS, STATUS_AXI_ERROR);
    u_axil.expect_value(REG_STATUS, 32'd0, STATUS_AXI_ERROR, "AXI_ERROR after write one to clear");
    $display("FIGURE error_beats %0d", error_beats);
    memory_error_percent = 0;
    error_after_clear();

    // Back-to-back vector bursts at full rate
    memory_gap_percent = 0;
    memory_arready_low_percent = 0;
    memory_random_interleave = 0;
    scene.set_geometry(make_config(256, 4, 32, 1023, 0, 0, 2048, 32));
    scene.paint_level(0, 2, 0, -2, 0, 10, 10);
    scene.paint_level(1, 1, 0, -1, 0, 10, 10);
    scene.paint_level(2, 0, 0, 0, 0, 10, 10);
    for (int index = 0; index < scene.frame_width * scene.frame_height; index++) begin
      scene.luma_a[index] = 16'(random_word(STREAM_SCENE));
      scene.luma_b[index] = 16'(random_word(STREAM_SCENE));
    end
    scene.model_run();
    scene.layout_memory(64'h01_2000_0000, 0);
    scene.build_memory();
    scene.print_model_figures("axi_stress vectors");
    low_before = rready_low_cycles;
    beats_before = vector_beats;
    run_frame("axi_stress vectors", 0, 200000);
    $display("FIGURE full_rate_vector_beats %0d", vector_beats - beats_before);
    $display("FIGURE full_rate_rready_low_cycles %0d", rready_low_cycles - low_before);
    tiles_before_vectors();
  endtask

  // Two error responses in one frame, the second after a write one to clear of AXI_ERROR, each at its own
  // cfg_clk phase. Each sets the bit.
  task automatic error_after_clear();
    logic [31:0] status;
    int responses_before;
    int cycles;
    clear_status();
    start_frame(0);
    for (int response = 0; response < 2; response++) begin
      responses_before = error_responses_taken;
      u_memory.single_error_parity = response;
      cycles = 0;
      while (error_responses_taken == responses_before && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      if (error_responses_taken == responses_before) begin
        report_error($sformatf("axi_stress clear: error response %0d never taken", response));
        u_memory.single_error_parity = -1;
      end

      // Set in the running frame, then cleared after the first
      clk_cycles(8);
      u_axil.read(REG_STATUS, status);
      if ((status & (STATUS_BUSY | STATUS_AXI_ERROR)) != (STATUS_BUSY | STATUS_AXI_ERROR)) begin
        report_error($sformatf("axi_stress clear: STATUS 0x%08h after error response %0d of the frame", status,
                               response));
      end
      $display("NOTE axi_stress clear: error response %0d taken at a clk edge %s a cfg_clk edge, STATUS 0x%08h",
               response, edge_name[error_response_cfg_edge], status);
      if (response == 0) begin
        u_axil.write(REG_STATUS, STATUS_AXI_ERROR);
        u_axil.read(REG_STATUS, status);
        if ((status & (STATUS_BUSY | STATUS_AXI_ERROR)) != STATUS_BUSY) begin
          report_error($sformatf("axi_stress clear: STATUS 0x%08h after write one to clear of AXI_ERROR", status));
        end
      end
    end
    wait_labels("axi_stress clear", 200000);
    check_frame_end("axi_stress clear", 0);
  endtask

  // Rows of four vector bursts against tile misses. AR is held once a row has two bursts to go, long
  // enough for lookups to queue tile fetches. Tiles then go first, and paced address handshakes keep
  // tiles waiting at every grant, so a row's burst waits for the longest run of tile bursts.
  task automatic tiles_before_vectors();
    int cycles;
    scene.jitter_percent = 10;
    prepare_objects("axi_stress rows", make_config(200, 8, 30, 400, 300, 0, 1600, 64), 19, 8, 12, 16, 64);
    most_row_tile_bursts = 0;
    tiles_inside_rows = 0;
    memory_hold_after_tiles = tile_bursts + 40;
    memory_hold_armed = 1;
    fork
      run_frame("axi_stress rows", 0, 200000);
      begin
        cycles = 0;
        while (!memory_ar_hold && cycles < 100000) begin
          @(posedge clk);
          cycles++;
        end
        clk_cycles(300);
        ar_order.delete();
        memory_ar_hold = 0;

        // The burst held in the AR slot, then a tile burst ahead of the waiting row
        cycles = 0;
        while (ar_order.size() < 2 && cycles < 1000) begin
          @(posedge clk);
          cycles++;
        end
        if (ar_order.size() < 2 || ar_order[1] != 1) begin
          report_error("axi_stress rows: a vector burst went ahead of waiting tile bursts after the AR hold");
        end
        memory_ar_pace = 6;
        clk_cycles(1500);
        memory_ar_pace = 0;
      end
    join
    if (memory_hold_armed) begin
      report_error("axi_stress rows: AR never held in a row of vector bursts");
    end
    $display("FIGURE tile_bursts_inside_vector_rows %0d", tiles_inside_rows);
    $display("FIGURE most_tile_bursts_before_vector_burst %0d", most_row_tile_bursts);
    if (tiles_inside_rows == 0) begin
      report_error("axi_stress rows: no tile burst went ahead of a waiting vector row");
    end
  endtask

  // Register map, access types and requests that meet
  task automatic test_registers();
    logic [11:0] rw_address[18];
    logic [31:0] rw_mask[18];
    logic [11:0] unlisted[6];
    logic [11:0] read_only[4];
    logic [11:0] strobe_address[21];
    logic [31:0] strobe_mask[21];
    logic [31:0] ones;
    logic [31:0] lane_bits;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] previous;
    logic [31:0] status;
    bit completed;
    int rises_before;
    rw_address = '{12'h004, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h030, 12'h034, 12'h038,
                   12'h040, 12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h060, 12'h064};
    rw_mask = '{32'h0000_0002, 32'h03ff_03ff, 32'h0000_003f, 32'h0000_03ff, 32'h0000_3fff, 32'h0000_1ff8,
                32'h3fff_3fff, 32'hffff_fe00, 32'h0000_00ff, 32'h00ff_fe00, 32'hffff_fe00, 32'h0000_00ff,
                32'h00ff_fe00, 32'hffff_fe00, 32'h0000_00ff, 32'h00ff_fe00, 32'hffff_ff00, 32'h0000_00ff};
    unlisted = '{12'h024, 12'h02c, 12'h03c, 12'h08c, 12'h100, 12'hffc};
    read_only = '{REG_ID, REG_CYCLES, REG_BAND_BLOCKS, REG_TILE_FETCHES};

    // Reset values
    u_axil.expect_value(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    u_axil.expect_value(REG_STATUS, 32'd0, 32'hffff_ffff, "STATUS");
    for (int k = 0; k < 18; k++) begin
      u_axil.expect_value(rw_address[k], 32'd0, 32'hffff_ffff, "reset value");
    end
    for (logic [11:0] address = 12'h068; address <= 12'h088; address += 12'h4) begin
      u_axil.expect_value(address, 32'd0, 32'hffff_ffff, "reset value");
    end
    for (int k = 0; k < 6; k++) begin
      u_axil.expect_value(unlisted[k], 32'd0, 32'hffff_ffff, "unlisted address");
    end

    // Read-write fields, START never set
    for (int k = 0; k < 18; k++) begin
      pattern = (k == 0) ? 32'hffff_fffe : 32'hffff_ffff;
      u_axil.write(rw_address[k], pattern);
      u_axil.expect_value(rw_address[k], pattern & rw_mask[k], 32'hffff_ffff, "all ones");
      u_axil.write(rw_address[k], 32'h5a5a_5a5a & ~32'h1);
      u_axil.expect_value(rw_address[k], 32'h5a5a_5a5a & rw_mask[k] & ~32'h1, 32'hffff_ffff, "pattern");
      u_axil.write(rw_address[k], 32'd0);
      u_axil.expect_value(rw_address[k], 32'd0, 32'hffff_ffff, "zeros");
    end
    for (logic [11:0] address = 12'h068; address <= 12'h070; address += 12'h4) begin
      u_axil.write(address, 32'hffff_ffff);
      u_axil.expect_value(address, (address == 12'h06c) ? 32'hff : (address == 12'h070) ? 32'h00ff_ff00 :
                          32'hffff_ff00, 32'hffff_ffff, "luma all ones");
      u_axil.write(address, 32'd0);
    end

    // Byte strobes
    for (int lane = 0; lane < 4; lane++) begin
      u_axil.write_strobe(REG_FRAME_DIMS, 32'hffff_ffff, 4'(1 << lane), 0, completed);
    end
    u_axil.expect_value(REG_FRAME_DIMS, 32'h3fff_3fff, 32'hffff_ffff, "strobes one lane at a time");
    u_axil.write_strobe(REG_FRAME_DIMS, 32'h0000_0000, 4'b0101, 0, completed);
    u_axil.expect_value(REG_FRAME_DIMS, 32'h3f00_3f00, 32'hffff_ffff, "strobes 0101");
    u_axil.write_strobe(REG_FRAME_DIMS, 32'h0000_0000, 4'b0000, 0, completed);
    u_axil.expect_value(REG_FRAME_DIMS, 32'h3f00_3f00, 32'hffff_ffff, "no strobes");
    u_axil.write(REG_FRAME_DIMS, 32'd0);

    // Each strobe bit alone on every read-write register, clearing and then setting its byte
    for (int k = 0; k < 18; k++) begin
      strobe_address[k] = rw_address[k];
      strobe_mask[k] = rw_mask[k];
    end
    strobe_address[18] = 12'h068;
    strobe_mask[18] = 32'hffff_ff00;
    strobe_address[19] = 12'h06c;
    strobe_mask[19] = 32'h0000_00ff;
    strobe_address[20] = 12'h070;
    strobe_mask[20] = 32'h00ff_ff00;
    for (int k = 0; k < 21; k++) begin
      ones = (k == 0) ? 32'hffff_fffe : 32'hffff_ffff;
      for (int lane = 0; lane < 4; lane++) begin
        lane_bits = 32'hff << (8 * lane);
        u_axil.write(strobe_address[k], ones);
        u_axil.write_strobe(strobe_address[k], 32'd0, 4'(1 << lane), 0, completed);
        u_axil.expect_value(strobe_address[k], ones & strobe_mask[k] & ~lane_bits, 32'hffff_ffff,
                            $sformatf("zeros through strobe %0d", lane));
        u_axil.write(strobe_address[k], 32'd0);
        u_axil.write_strobe(strobe_address[k], ones, 4'(1 << lane), 0, completed);
        u_axil.expect_value(strobe_address[k], ones & strobe_mask[k] & lane_bits, 32'hffff_ffff,
                            $sformatf("ones through strobe %0d", lane));
      end
      u_axil.write(strobe_address[k], 32'd0);
    end

    // Read-only, unlisted and write-one-to-clear with nothing set
    for (int k = 0; k < 4; k++) begin
      u_axil.write(read_only[k], 32'hffff_ffff);
    end
    u_axil.expect_value(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    u_axil.expect_value(REG_CYCLES, 32'd0, 32'hffff_ffff, "CYCLES after a write");
    u_axil.expect_value(REG_BAND_BLOCKS, 32'd0, 32'hffff_ffff, "BAND_BLOCKS after a write");
    u_axil.expect_value(REG_TILE_FETCHES, 32'd0, 32'hffff_ffff, "TILE_FETCHES after a write");
    u_axil.write(REG_STATUS, 32'hffff_ffff);
    u_axil.expect_value(REG_STATUS, 32'd0, 32'hffff_ffff, "STATUS after writing ones");
    for (int k = 0; k < 6; k++) begin
      u_axil.write(unlisted[k], 32'hffff_ffff);
      u_axil.expect_value(unlisted[k], 32'd0, 32'hffff_ffff, "unlisted address after a write");
    end

    // Address before data
    u_axil.write_strobe(REG_PHASE, 32'd5, 4'hf, 3, completed);
    u_axil.expect_value(REG_PHASE, 32'd5, 32'hffff_ffff, "write with late data");

    // Write and read of one register together
    for (int k = 0; k < 4; k++) begin
      u_axil.read(REG_ERROR_LIMIT, previous);
      pattern = 32'(100 * k + 17);
      fork
        u_axil.write(REG_ERROR_LIMIT, pattern);
        u_axil.read(REG_ERROR_LIMIT, data);
      join
      if (u_axil.read_accept_time <= u_axil.write_accept_time && data != previous) begin
        report_error($sformatf("read with a write returns 0x%08h, value before the write 0x%08h", data, previous));
      end
      if (u_axil.read_accept_time > u_axil.write_accept_time && data != pattern) begin
        report_error($sformatf("read after a write returns 0x%08h, written 0x%08h", data, pattern));
      end
      if (u_axil.read_accept_time == u_axil.write_accept_time) begin
        $display("NOTE read and write of ERROR_LIMIT accepted in one cycle");
      end
    end

    // Frame with BUSY polls and a start while busy
    scene.jitter_percent = 10;
    prepare_objects("registers", make_config(16, 8, 28, 400, 300, 0, 128, 64), 13, 4, 10, 16, 48);
    program_frame();
    clear_status();
    rises_before = irq_rises;
    start_frame(0);
    u_axil.read(REG_STATUS, status);
    if (!status[0]) begin
      report_error($sformatf("STATUS 0x%08h right after the start", status));
    end
    u_axil.write(REG_CTRL, CTRL_START);
    u_axil.read(REG_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_START_IGNORED)) != (STATUS_BUSY | STATUS_START_IGNORED)) begin
      report_error($sformatf("STATUS 0x%08h after a start while busy", status));
    end
    u_axil.read(REG_CYCLES, data);
    if (data == 0) begin
      report_error("CYCLES does not count during the frame");
    end
    while (!label_done) begin
      u_axil.read(REG_STATUS, status);
      if (u_axil.read_accept_time < last_label_time || !label_done) begin
        if (!status[0] || status[1]) begin
          report_error($sformatf("STATUS 0x%08h previous the last label", status));
        end
      end
      cfg_cycles(20);
    end
    check_frame_end("registers", 0);
    clk_cycles(2000);
    if (irq_rises != rises_before) begin
      report_error("interrupt with IRQ_ENABLE clear");
    end

    // Interrupt follows DONE and IRQ_ENABLE
    u_axil.write(REG_CTRL, CTRL_IRQ_ENABLE);
    cfg_cycles(3);
    if (!cfg_irq) begin
      report_error("no interrupt with DONE and IRQ_ENABLE");
    end
    u_axil.write(REG_CTRL, 32'd0);
    cfg_cycles(3);
    if (cfg_irq) begin
      report_error("interrupt with IRQ_ENABLE clear");
    end
    u_axil.write(REG_CTRL, CTRL_IRQ_ENABLE);
    u_axil.write(REG_STATUS, STATUS_DONE);
    cfg_cycles(3);
    if (cfg_irq) begin
      report_error("interrupt after DONE cleared");
    end
    u_axil.expect_value(REG_STATUS, STATUS_START_IGNORED, 32'hffff_ffff, "STATUS after clearing DONE");
    u_axil.write(REG_STATUS, STATUS_START_IGNORED);
    u_axil.expect_value(REG_STATUS, 32'd0, 32'hffff_ffff, "STATUS after clearing START_IGNORED");
    u_axil.expect_value(REG_CTRL, CTRL_IRQ_ENABLE, 32'hffff_ffff, "CTRL reads START as 0");

    // Counters restart with the next frame
    prepare_random("registers second", make_config(8, 4, 60, 200, 0, 0, 64, 32), 31, 30, 1, 1023);
    rises_before = irq_rises;
    run_frame("registers second", 1, 100000);
    if (irq_rises != rises_before + 1) begin
      report_error("one interrupt expected for the second frame");
    end
  endtask

  // Pass-through bus through both resets
  task automatic test_passthrough();
    clk_cycles(50);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clk_cycles(20);
    rst_n = 1'b1;
    clk_cycles(20);
    #(period_ns * 0.6);
    cfg_rst_n = 1'b0;
    clk_cycles(20);
    cfg_rst_n = 1'b1;
    clk_cycles(20);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_cycles(20);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clk_cycles(20);

    // Walking one for the bit order
    pix_walking = 1;
    clk_cycles(300);
    pix_walking = 0;
    clk_cycles(4);
    $display("FIGURE passthrough_cycles_checked %0d", pix_checked);
  endtask

  // Frame sizes, phases, vectors and errors at their limits
  task automatic test_limits();
    logic [63:0] record;
    scene.jitter_percent = 0;

    // Smallest frame at phase 0
    prepare_random("limits smallest", make_config(4, 4, 0, 500, 0, 0, 32, 32), 45, 6, 10, 1023);
    expect_band("limits smallest");
    run_frame("limits smallest", 0, 50000);

    // Phase 63, vector and error extremes
    prepare_random("limits extremes", make_config(8, 8, 63, 511, 0, 0, 64, 64), 43, 1024, 30, 1023);
    expect_band("limits extremes");
    run_frame("limits extremes", 0, 50000);

    // Sizes that are not multiples of 32 pixels
    prepare_random("limits odd size", make_config(13, 13, 17, 600, 0, 0, 104, 104), 47, 60, 3, 1023);
    expect_band("limits odd size");
    run_frame("limits odd size", 0, 100000);

    // Stripe inside a wider frame, vectors across the seam and off the edges
    prepare_scattered("limits seam", make_config(16, 8, 63, 400, 0, 128, 384, 64), 53, 4, 300);
    $display("MODEL limits seam: %0d candidates clamped to the frame", scene.clamped_origins);
    expect_band("limits seam");
    run_frame("limits seam", 0, 100000);

    // Widest frame with two whole level-0 rows of band blocks
    scene.set_geometry(make_config(512, 8, 32, 100, 16383, 0, 4096, 64));
    scene.paint_level(2, 2, 0, -2, 0, 50, 50);
    scene.paint_level(1, 2, 0, -2, 0, 50, 50);
    scene.paint_level(0, 2, 0, -2, 0, 500, 900);
    scene.paint_rows(2, 1, 900, 200);
    scene.paint_rows(1, 2, 900, 200);
    for (int index = 0; index < scene.frame_width * scene.frame_height; index++) begin
      scene.luma_a[index] = 16'(random_word(STREAM_SCENE));
      scene.luma_b[index] = 16'(random_word(STREAM_SCENE));
    end
    scene.model_run();
    scene.layout_memory(64'hf0_0000_0000, 0);
    scene.build_memory();
    scene.print_model_figures("limits widest");
    if (scene.band_count[0] != 1024) begin
      report_error($sformatf("limits widest: scene has %0d level-0 band blocks, not two rows", scene.band_count[0]));
    end
    run_frame("limits widest", 0, 200000);

    // Tall frame of 2,160 lines at the smallest width
    prepare_random("limits tall", make_config(4, 270, 24, 300, 0, 0, 32, 2160), 59, 24, 1, 1023);
    run_frame("limits tall", 0, 300000);

    // Tallest frame, with zero vectors and band blocks only at the top and below luma row 4,096. No tile
    // is fetched in the rows between, so the first tile of each cache stays in slot 0, and the bottom
    // rows look up the tile 512 tile rows below it, whose tag differs from it only in row bit 9.
    // Frame B equals frame A, so only a wrong tile makes a refined label other than none.
    memory_latency = 24;
    scene.set_geometry(make_config(4, 540, 32, 100, 200, 0, 32, 4320));
    for (int level = 0; level < 3; level++) begin
      scene.paint_level(level, 0, 0, 0, 0, 10, 10);
      scene.paint_rows(level, 0, 10, 900);
      scene.paint_rows(level, 4 >> level, 10, 10);
      scene.paint_rows(level, 512 >> level, 10, 900);
    end
    for (int index = 0; index < scene.frame_width * scene.frame_height; index++) begin
      scene.luma_a[index] = 16'(random_word(STREAM_SCENE));
      scene.luma_b[index] = scene.luma_a[index];
    end
    scene.model_run();
    scene.tile_count(33);
    scene.layout_memory(64'h7c_0000_0000, 0);
    scene.build_memory();
    scene.print_model_figures("limits tallest");
    scene.print_tile_figures("limits tallest");
    $display("MODEL limits tallest: %0d lookups with a resident tile 512 tile rows above", scene.tile_row_aliases);
    if (scene.tile_row_aliases == 0) begin
      report_error("limits tallest: no lookup past tile row 512 meets its tile 512 rows above");
    end
    run_frame("limits tallest", 0, 200000);
    memory_latency = 160;
  endtask

  // Every row parity pair and every pixel shift of the aligner
  task automatic test_parity();
    prepare_random("parity 16", make_config(12, 8, 16, 300, 0, 0, 96, 64), 61, 48, 0, 1023);
    run_frame("parity 16", 0, 100000);
    prepare_random("parity 45", make_config(12, 8, 45, 300, 0, 0, 96, 64), 67, 48, 0, 1023);
    run_frame("parity 45", 0, 100000);
    $display("COVERAGE row parity A/B even-even %0d even-odd %0d odd-even %0d odd-odd %0d", parity_total[0],
             parity_total[1], parity_total[2], parity_total[3]);
    for (int bin = 0; bin < 4; bin++) begin
      if (parity_total[bin] == 0) begin
        report_error($sformatf("parity: row parity pair %0d not covered", bin));
      end
    end
    for (int bin = 0; bin < 16; bin++) begin
      if (shift_total_a[bin] == 0 || shift_total_b[bin] == 0) begin
        report_error($sformatf("parity: pixel shift %0d not covered", bin));
      end
    end
  endtask

  // Tile misses during classification and a long output stall
  task automatic test_misses();
    memory_gap_percent = 10;
    prepare_scattered("misses", make_config(32, 8, 63, 400, 0, 0, 256, 64), 71, 4, 300);
    fork
      run_frame("misses", 0, 200000);
      begin
        while (!label_done) begin
          clk_cycles(1200);
          label_ready_force_low = 1;
          clk_cycles(300);
          label_ready_force_low = 0;
        end
      end
    join
    misses_after_shared_tiles();
  endtask

  // Consecutive band blocks that share tiles, short drops of ready and then blocks that miss
  task automatic misses_after_shared_tiles();
    memory_gap_percent = 0;
    memory_latency = 40;
    label_ready_burst_percent = 50;
    label_ready_burst_longest = 10;
    scene.jitter_percent = 0;
    prepare_objects("misses shared", make_config(512, 4, 32, 400, 300, 0, 4096, 32), 77, 16, 6, 16, 64);
    scene.tile_count(33);
    scene.print_tile_figures("misses shared");
    run_frame("misses shared", 0, 200000);
    label_ready_burst_percent = 0;
    memory_latency = 160;
  endtask

  // Every slot of a cache pinned by listed blocks
  task automatic test_slots();
    prepare_scattered("slots", make_config(32, 8, 0, 400, 0, 0, 256, 64), 73, 400, 4);
    scene.tile_count(33);
    scene.print_tile_figures("slots");
    if (scene.tile_most_pinned < 16) begin
      report_error("slots: scene does not pin every slot of a cache");
    end
    run_frame("slots", 0, 200000);
  endtask

  // Band blocks whose tiles are cached refine back to back. The level-1 labels form a checkerboard, so
  // every level-0 block but the four corners is a band block. Every level-0 candidate displaces its
  // block out of the frame at phase 32, so each frame's origin is clamped to one tile of the row and
  // a row fetches two tiles. Rows 2 to 5 are one row group, whose level-0 rows run without a level
  // switch between them, and rows 3 to 5 are timed by the last word of each row on the stream.
  task automatic test_refine_rate();
    int words_per_row;
    int row_end_cycle[8];
    int blocks;
    int fill_words;
    int cycles;
    int budget;
    scene.set_geometry(make_config(32, 8, 32, 100, 0, 0, 256, 64));
    scene.paint_level(2, 0, 0, 0, 0, 10, 10);
    for (int y = 0; y < scene.level_height[1]; y++) begin
      for (int x = 0; x < scene.level_width[1]; x++) begin
        if ((x + y) % 2 == 1) begin
          scene.records[scene.block_index(1, x, y)] = scene.make_record(0, 0, 0, 0, 900, 100);
        end else begin
          scene.records[scene.block_index(1, x, y)] = scene.make_record(0, 0, 0, 0, 10, 10);
        end
      end
    end
    scene.paint_level(0, 1023, 0, -1023, 0, 500, 500);
    for (int index = 0; index < scene.frame_width * scene.frame_height; index++) begin
      scene.luma_a[index] = 16'(random_word(STREAM_SCENE));
      scene.luma_b[index] = 16'(random_word(STREAM_SCENE));
    end
    scene.run_model_at_median();
    scene.tile_count(33);
    scene.layout_memory(64'h2d_0000_0000, 0);
    scene.build_memory();
    scene.print_model_figures("refine_rate");
    scene.print_tile_figures("refine_rate");
    if (scene.band_count[1] != 0 || scene.band_count[0] != 252 || scene.tile_misses != 16) begin
      report_error("refine_rate: scene is not 252 level-0 band blocks on two tiles a row");
    end

    // Cycle at which each row's last word leaves
    words_per_row = (scene.level_width[0] + 15) / 16;
    program_frame();
    clear_status();
    start_frame(0);
    for (int row = 0; row < 8; row++) begin
      while (label_index < (row + 1) * words_per_row && !label_done) begin
        @(posedge clk);
      end
      row_end_cycle[row] = int'(clk_cycle);
    end
    wait_labels("refine_rate", 100000);
    check_frame_end("refine_rate", 0);

    // Rows 3 to 5: 20 read cycles a band block and one held read for each fill word
    blocks = 3 * scene.level_width[0];
    fill_words = 3 * 2 * 4;
    cycles = row_end_cycle[5] - row_end_cycle[2];
    budget = 20 * blocks + fill_words;
    $display("FIGURE refine_rate_cycles %0d", cycles);
    $display("FIGURE refine_cycles_per_block %0.2f", real'(cycles) / real'(blocks));
    if (cycles > budget) begin
      report_error($sformatf("refine_rate: rows 3 to 5 take %0d cycles for %0d band blocks, over %0d", cycles,
                             blocks, budget));
    end
  endtask

  // Test selection and verdict
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state[STREAM_MEMORY] ^= 32'(seed);
      random_state[STREAM_LABEL] ^= 32'(seed) << 3;
    end
    scene = new();
    $display("TEST %s, clk period %0.6f ns", test_name, period_ns);
    reset_both();
    powered_up = 1;
    case (test_name)
      "workload": begin
        watchdog_cycles = 250000;
        test_workload();
      end
      "backpressure": begin
        watchdog_cycles = 250000;
        test_backpressure();
      end
      "reset_core": begin
        watchdog_cycles = 250000;
        test_reset_core();
      end
      "reset_cfg": begin
        watchdog_cycles = 250000;
        test_reset_cfg();
      end
      "axi_stress": begin
        watchdog_cycles = 300000;
        test_axi_stress();
      end
      "registers": begin
        watchdog_cycles = 200000;
        test_registers();
      end
      "passthrough": begin
        watchdog_cycles = 20000;
        test_passthrough();
      end
      "limits": begin
        watchdog_cycles = 900000;
        test_limits();
      end
      "parity": begin
        watchdog_cycles = 200000;
        test_parity();
      end
      "misses": begin
        watchdog_cycles = 250000;
        test_misses();
      end
      "slots": begin
        watchdog_cycles = 250000;
        test_slots();
      end
      "refine_rate": begin
        watchdog_cycles = 50000;
        test_refine_rate();
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    clk_cycles(100);
    $display("RESULT %s: %0d errors, %0d cycles", test_name, error_count, clk_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
