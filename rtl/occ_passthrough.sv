// Pixel bus pass-through

module occ_passthrough (
  input  logic         clk,
  input  logic [287:0] pix_in,
  output logic [287:0] pix_out
);

  logic [287:0] west_stage;
  logic [287:0] east_stage;

  // Register the bus twice
  always_ff @(posedge clk) begin
    west_stage <= pix_in;
    east_stage <= west_stage;
  end

  assign pix_out = east_stage;

endmodule
