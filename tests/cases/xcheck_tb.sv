// Four-state reset check

module xcheck_tb;

  localparam int SCAN_CHAINS = occ_pkg::SCAN_CHAINS;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // Clocks and resets
  realtime period_ns = 0.888;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs held at known values
  logic m_axi_arready = 1'b1;
  logic [1:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic lbl_ready = 1'b1;
  logic [287:0] pix_in = '0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // Outputs
  logic [1:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic [31:0] lbl_data;
  logic lbl_last;
  logic lbl_valid;
  logic [287:0] pix_out;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic cfg_irq;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // Run clk, and cfg_clk rising with every other clk edge
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Check the control outputs in the middle of each clk cycle
  string phase;
  bit checking = 1'b0;
  int clk_cycle = 0;
  int samples = 0;
  int unknown_values = 0;

  task automatic check_output(string name, logic [SCAN_CHAINS-1:0] value);
    if ($isunknown(value)) begin
      unknown_values++;
      if (unknown_values <= REPORT_LIMIT) begin
        $display("ERROR: %s is %0b in clk cycle %0d (%s)", name, value, clk_cycle, phase);
      end
    end
  endtask

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check_output("m_axi_arvalid", m_axi_arvalid);
      check_output("m_axi_rready", m_axi_rready);
      check_output("lbl_valid", lbl_valid);
      check_output("lbl_last", lbl_last);
      check_output("s_axil_awready", s_axil_awready);
      check_output("s_axil_wready", s_axil_wready);
      check_output("s_axil_bvalid", s_axil_bvalid);
      check_output("s_axil_arready", s_axil_arready);
      check_output("s_axil_rvalid", s_axil_rvalid);
      check_output("cfg_irq", cfg_irq);
      check_output("scan_out", scan_out);
    end
  end

  // Clock waits
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Move a reset input between clock edges, as the chip's asynchronous reset does
  task automatic step_off_edge();
    #(period_ns * 0.3);
  endtask

  // Reset one or both domains, then run idle and report the phase
  task automatic reset_phase(string name, bit core, bit configuration);
    int unknown_before;
    unknown_before = unknown_values;
    phase = name;
    step_off_edge();
    rst_n = !core;
    cfg_rst_n = !configuration;
    cfg_cycles(RESET_CYCLES);
    step_off_edge();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clk_cycles(IDLE_CYCLES);
    $display("xcheck: %s: %0d unknown output values", name, unknown_values - unknown_before);
  endtask

  initial begin
    string release_order;
    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "together";
    end
    phase = {"power-up, released ", release_order};
    $display("xcheck: both resets from power-up, released %s", release_order);

    // Release the power-up resets in the requested order
    cfg_cycles(RESET_CYCLES);
    step_off_edge();
    if (release_order == "together") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else if (release_order == "core_first") begin
      rst_n = 1'b1;
      cfg_cycles(RESET_CYCLES);
      step_off_edge();
      cfg_rst_n = 1'b1;
    end else if (release_order == "cfg_first") begin
      cfg_rst_n = 1'b1;
      cfg_cycles(RESET_CYCLES);
      step_off_edge();
      rst_n = 1'b1;
    end else begin
      $display("ERROR: unknown release order %s", release_order);
      unknown_values++;
    end

    // Check from a few cycles after the first release on, through every later reset
    clk_cycles(SETTLE_CYCLES);
    checking = 1'b1;
    clk_cycles(IDLE_CYCLES);
    $display("xcheck: %s: %0d unknown output values", phase, unknown_values);

    // Reset each domain alone, then both
    reset_phase("core reset alone", 1'b1, 1'b0);
    reset_phase("configuration reset alone", 1'b0, 1'b1);
    reset_phase("both resets together", 1'b1, 1'b1);

    if (unknown_values == 0 && samples > 0) begin
      $display("xcheck: 11 control outputs sampled in %0d cycles, none unknown", samples);
      $display("XCHECK PASS");
    end else begin
      $display("xcheck: %0d unknown output values in %0d sampled cycles", unknown_values, samples);
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

endmodule
