// Tile slot lookup

module occ_refine_tag_match (
  input  logic [15:0]      tag_valid,
  input  logic [15:0][8:0] tag_column,
  input  logic [15:0][9:0] tag_row,
  input  logic [8:0]       column,
  input  logic [9:0]       row,
  output logic [3:0]       slot
);

  // OR the numbers of matching slots, of which there is at most one
  always_comb begin
    slot = 4'd0;
    for (int s = 0; s < 16; s++) begin
      if (tag_valid[s] && tag_column[s] == column && tag_row[s] == row) begin
        slot = slot | 4'(s);
      end
    end
  end

endmodule
