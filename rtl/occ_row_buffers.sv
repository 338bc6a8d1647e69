// Vector row buffers

module occ_row_buffers (
  input  logic              clk,
  input  logic [3:0]        write_enable,
  input  logic [7:0]        write_address,
  input  logic [127:0]      write_data,
  input  logic [3:0]        read_enable,
  input  logic [7:0]        read_address,
  output logic [3:0][127:0] read_data
);

  // Give a write its buffer's port and share the read address
  for (genvar buffer = 0; buffer < 4; buffer++) begin : buffer_macro
    logic [7:0] address;

    assign address = write_enable[buffer] ? write_address : read_address;

    occ_sram_rowbuf u_sram (
      .clk          (clk),
      .chip_enable  (write_enable[buffer] | read_enable[buffer]),
      .write_enable (write_enable[buffer]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[buffer])
    );
  end

  // Check that no buffer is written while it is read. Unknown enables before reset pass.
  always @(posedge clk) begin
    assert ((|(write_enable & read_enable)) !== 1'b1);
  end

endmodule
