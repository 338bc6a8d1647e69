// Refined label and label-map update

module occ_refine_decision
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic [13:0] sad_limit,

  input  logic        block_start,
  output logic        block_credit,
  input  logic        block_leave,
  input  logic [7:0]  leave_address,
  input  logic [4:0]  leave_index,
  input  logic [1:0]  leave_label,

  input  logic        sad_valid,
  input  logic [1:0]  sad_candidate,
  input  logic [13:0] sad,

  output logic        map_update_valid,
  input  logic        map_update_ready,
  output logic [7:0]  map_update_address,
  output logic [4:0]  map_update_index,
  output logic [1:0]  map_update_label,
  output logic        refine_done
);

  // Block whose reads have all been issued
  logic [7:0] tail_address;
  logic [4:0] tail_index;
  logic [1:0] tail_label;

  always_ff @(posedge clk) begin
    if (block_leave) begin
      tail_address <= leave_address;
      tail_index <= leave_index;
      tail_label <= leave_label;
    end
  end

  // Smallest SAD of the block
  logic minimum_valid;
  logic [13:0] minimum;

  always_ff @(posedge clk) begin
    if (reset) begin
      minimum_valid <= 1'b0;
    end else if (!stall) begin
      minimum_valid <= sad_valid && sad_candidate == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (sad_valid && !stall) begin
      if (sad_candidate == 2'd0 || sad < minimum) begin
        minimum <= sad;
      end
    end
  end

  // Refined label
  logic [1:0] refined_label;

  always_comb begin
    if (minimum <= sad_limit) begin
      refined_label = LABEL_NONE;
    end else if (tail_label == LABEL_COVERING || tail_label == LABEL_UNCOVERING) begin
      refined_label = tail_label;
    end else begin
      refined_label = LABEL_AMBIGUOUS;
    end
  end

  // Update queue of two entries. A block starts only while fewer than two
  // blocks are started and not yet accepted, so the queue never overflows.
  logic [1:0][14:0] queue;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] queue_count;
  logic [1:0] block_count;
  logic queue_write;
  logic queue_read;

  assign queue_write = minimum_valid && !stall;
  assign queue_read = map_update_valid && map_update_ready;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[write_pointer] <= {tail_address, tail_index, refined_label};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
      block_count <= 2'd0;
      refine_done <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= !write_pointer;
      end
      if (queue_read) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
      block_count <= block_count + 2'(block_start) - 2'(queue_read);
      refine_done <= queue_read;
    end
  end

  assign block_credit = block_count != 2'd2;
  assign map_update_valid = queue_count != 2'd0;
  assign {map_update_address, map_update_index, map_update_label} = queue[read_pointer];

endmodule
