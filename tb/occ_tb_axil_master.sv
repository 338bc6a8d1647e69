// AXI4-Lite master for the configuration port

module occ_tb_axil_master
  import occ_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 20000;

  // Requests from the tasks to the channel processes
  bit write_request = 0;
  logic [11:0] write_address = '0;
  int write_delay = 0;
  int write_cycles = 0;
  bit write_completed = 0;
  bit address_done = 0;
  bit data_done = 0;
  bit read_request = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  int read_cycles = 0;
  bit read_completed = 0;
  bit read_address_done = 0;

  // Times of the last handshakes, for ordering checks
  realtime write_accept_time = 0;
  realtime read_accept_time = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Write channel, sampled on the clock edge
  always @(posedge cfg_clk) begin
    if (write_request) begin
      write_cycles++;
      if (!cfg_rst_n) begin

        // A configuration reset cuts the write off
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        bready <= 1'b0;
        write_request = 0;
      end else if (!address_done || !data_done) begin

        // Address and data are taken in one cycle
        if (awvalid && awready && !address_done) begin
          address_done = 1;
          awvalid <= 1'b0;
        end
        if (wvalid && wready && !data_done) begin
          data_done = 1;
          wvalid <= 1'b0;
        end
        if (address_done != data_done) begin
          report_error($sformatf("AXI4-Lite write to 0x%03h took address and data in different cycles",
                                 write_address));
        end
        if (address_done && data_done) begin
          write_accept_time = $realtime;
        end
        if (write_cycles == write_delay && !data_done) begin
          wvalid <= 1'b1;
        end
      end else if (bvalid && bready) begin
        if (bresp != 2'b00) begin
          report_error($sformatf("AXI4-Lite write to 0x%03h answered %0d", write_address, bresp));
        end
        bready <= 1'b0;
        write_completed = 1;
        write_request = 0;
      end
      if (write_request && write_cycles > TIMEOUT_CYCLES) begin
        report_error($sformatf("AXI4-Lite write to 0x%03h timed out", write_address));
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        bready <= 1'b0;
        write_request = 0;
      end
    end
  end

  // Read channel, sampled on the clock edge
  always @(posedge cfg_clk) begin
    if (read_request) begin
      read_cycles++;
      if (!cfg_rst_n) begin
        arvalid <= 1'b0;
        rready <= 1'b0;
        read_request = 0;
      end else if (!read_address_done) begin
        if (arvalid && arready) begin
          read_address_done = 1;
          read_accept_time = $realtime;
          arvalid <= 1'b0;
        end
      end else if (rvalid && rready) begin
        if (rresp != 2'b00) begin
          report_error($sformatf("AXI4-Lite read of 0x%03h answered %0d", read_address, rresp));
        end
        read_data = rdata;
        rready <= 1'b0;
        read_completed = 1;
        read_request = 0;
      end
      if (read_request && read_cycles > TIMEOUT_CYCLES) begin
        report_error($sformatf("AXI4-Lite read of 0x%03h timed out", read_address));
        arvalid <= 1'b0;
        rready <= 1'b0;
        read_request = 0;
      end
    end
  end

  // One write, its data optionally late; completed is 0 when a configuration reset cut it off
  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int data_delay, output bit completed);

    // Drive on the falling edge, away from the channel processes' updates
    @(negedge cfg_clk);
    write_address = address;
    write_delay = data_delay;
    write_cycles = 0;
    write_completed = 0;
    address_done = 0;
    data_done = 0;
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= strobe;
    wvalid <= (data_delay == 0);
    bready <= 1'b1;
    write_request = 1;
    wait (!write_request);
    completed = write_completed;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit completed;
    write_strobe(address, data, 4'hf, 0, completed);
  endtask

  // One read; completed is 0 when a configuration reset cut it off
  task automatic read_checked(input logic [11:0] address, output logic [31:0] data, output bit completed);
    @(negedge cfg_clk);
    read_address = address;
    read_cycles = 0;
    read_completed = 0;
    read_address_done = 0;
    araddr <= address;
    arvalid <= 1'b1;
    rready <= 1'b1;
    read_request = 1;
    wait (!read_request);
    data = read_data;
    completed = read_completed;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    read_checked(address, data, completed);
  endtask

  // Read and compare with a mask
  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string name);
    logic [31:0] data;
    bit completed;
    read_checked(address, data, completed);
    if (completed && ((data ^ expected) & mask) != 0) begin
      report_error($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, address, data,
                             expected, mask));
    end
  endtask

endmodule
