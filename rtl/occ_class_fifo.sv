// Band block FIFO

module occ_class_fifo
  import occ_pkg::*;
#(
  parameter int POINTER_BITS = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  band_block_t push_block,
  input  logic        pop,
  output logic        not_empty,
  output band_block_t head
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign not_empty = (count != '0);

  // Write entries on gated clocks
  band_block_t [DEPTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    band_block_t value;

    occ_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_block;
    end

    assign entry[index] = value;
  end

  assign head = entry[read_pointer];

endmodule
