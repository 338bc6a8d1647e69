// Aligner of one source frame

module occ_aligner (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [255:0] even_word,
  input  logic [255:0] odd_word,
  input  logic         left_odd,
  input  logic [3:0]   shift,
  output logic [63:0]  low_row,
  output logic [63:0]  high_row,
  output logic [63:0]  kept_row
);

  // Shift in two 4-way steps with decoded selects, which maps to fewer
  // and-or cells than a binary shifter
  logic [3:0] coarse_select;
  logic [3:0] fine_select;

  assign coarse_select = 4'b0001 << shift[3:2];
  assign fine_select = 4'b0001 << shift[1:0];

  // Rows 2w (h = 0) and 2w+1 (h = 1) of the word pair
  wire [1:0][22:0][7:0] window;
  wire [1:0][10:0][7:0] coarse;
  wire [1:0][7:0][7:0] fine;

  for (genvar h = 0; h < 2; h++) begin : g_row

    // Order the two tile columns left to right. A shift of up to 15 reaches
    // 23 pixels of the window.
    for (genvar p = 0; p < 16; p++) begin : g_left
      assign window[h][p] = left_odd ? odd_word[128*h + 8*p +: 8] : even_word[128*h + 8*p +: 8];
    end

    for (genvar p = 16; p < 23; p++) begin : g_right
      assign window[h][p] = left_odd ? even_word[128*h + 8*(p - 16) +: 8] : odd_word[128*h + 8*(p - 16) +: 8];
    end

    for (genvar p = 0; p < 11; p++) begin : g_coarse
      assign coarse[h][p] = ({8{coarse_select[0]}} & window[h][p])
                          | ({8{coarse_select[1]}} & window[h][p + 4])
                          | ({8{coarse_select[2]}} & window[h][p + 8])
                          | ({8{coarse_select[3]}} & window[h][p + 12]);
    end

    for (genvar p = 0; p < 8; p++) begin : g_fine
      assign fine[h][p] = ({8{fine_select[0]}} & coarse[h][p])
                        | ({8{fine_select[1]}} & coarse[h][p + 1])
                        | ({8{fine_select[2]}} & coarse[h][p + 2])
                        | ({8{fine_select[3]}} & coarse[h][p + 3]);
    end
  end

  // Capture registers. The previous word's second row is kept for a frame
  // whose origin row is odd.
  logic capture_clk;

  occ_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    low_row <= fine[0];
    high_row <= fine[1];
    kept_row <= high_row;
  end

endmodule
