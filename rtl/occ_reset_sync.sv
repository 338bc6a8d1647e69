// Reset synchronizer

module occ_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // Sample the asynchronous reset
  always_ff @(posedge clk) begin
    stage_first <= reset_n;
    stage_second <= stage_first;
  end

  // Bypass the synchronizer in test mode
  assign reset = test_mode ? !reset_n : !stage_second;

endmodule
