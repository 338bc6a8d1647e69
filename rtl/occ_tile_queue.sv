// Two-push tile FIFO

module occ_tile_queue #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             push_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] data_first,
  input  logic [WIDTH-1:0] data_second,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room_one,
  output logic             room_two
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_after_pop;

  assign second_pointer = write_pointer + 1'b1;
  assign count_after_pop = count - (POINTER_BITS + 1)'(pop);

  // Entry writes, the second push one place behind the first
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push_first && write_pointer == POINTER_BITS'(entry)) begin
        storage[entry] <= data_first;
      end
      if (push_second && second_pointer == POINTER_BITS'(entry)) begin
        storage[entry] <= data_second;
      end
    end
  end

  // Pointers and count; the late pushes only select among sums formed early
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      if (push_second) begin
        write_pointer <= write_pointer + POINTER_BITS'(2);
        count <= count_after_pop + (POINTER_BITS + 1)'(2);
      end else if (push_first) begin
        write_pointer <= second_pointer;
        count <= count_after_pop + (POINTER_BITS + 1)'(1);
      end else begin
        count <= count_after_pop;
      end
    end
  end

  // Head and room
  assign head_valid = count != '0;
  assign head_data = storage[read_pointer];
  assign room_one = count < (POINTER_BITS + 1)'(DEPTH);
  assign room_two = count < (POINTER_BITS + 1)'(DEPTH - 1);

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!reset && !clear) begin
      assert (!push_second || push_first);
      assert (!pop || head_valid);
      assert (!push_first || room_one);
      assert (!push_second || room_two);
    end
  end

endmodule
