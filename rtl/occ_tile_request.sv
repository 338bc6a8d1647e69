// Tile request addresses

module occ_tile_request (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,

  // Luma bases and pitch in 256-byte units
  input  logic [31:0] base_a,
  input  logic [31:0] base_b,
  input  logic [15:0] pitch,

  // Misses from the lookup, even cache first
  input  logic        push_first,
  input  logic        push_second,
  input  logic        push_frame,
  input  logic [9:0]  push_row,
  input  logic [9:0]  first_tile_column,
  input  logic [9:0]  second_tile_column,
  output logic        room_one,
  output logic        room_two,

  // Toward AR
  output logic        tile_request_valid,
  input  logic        tile_request_ready,
  output logic [39:0] tile_request_address
);

  // Queue of frame, tile column and tile row
  logic queue_valid;
  logic [20:0] queue_head;
  logic queue_pop;

  occ_tile_queue #(
    .WIDTH        (21),
    .POINTER_BITS (2)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .push_first  (push_first),
    .push_second (push_second),
    .data_first  ({push_frame, first_tile_column, push_row}),
    .data_second ({push_frame, second_tile_column, push_row}),
    .pop         (queue_pop),
    .head_valid  (queue_valid),
    .head_data   (queue_head),
    .room_one    (room_one),
    .room_two    (room_two)
  );

  // One burst in the address pipeline at a time; a tile is eight beats, so one
  // request in four cycles keeps the read channel busy
  logic product_valid;
  logic offset_valid;

  assign queue_pop = queue_valid && !product_valid && !offset_valid && !tile_request_valid;

  // Partial products of row and pitch
  logic product_frame;
  logic [9:0] product_column;
  logic [17:0] product_low;
  logic [17:0] product_high;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      product_frame <= queue_head[20];
      product_column <= queue_head[19:10];
      product_low <= queue_head[9:0] * pitch[7:0];
      product_high <= queue_head[9:0] * pitch[15:8];
    end
  end

  // Offset from the base, in 256-byte units
  logic [31:0] base_units;
  logic [25:0] offset_units;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      base_units <= product_frame ? base_b : base_a;
      offset_units <= {8'd0, product_low} + {product_high, 8'd0} + {16'd0, product_column};
    end
  end

  // Tile address; ready only clears the output register
  logic [31:0] address_units;

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      address_units <= base_units + {6'd0, offset_units};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      product_valid <= 1'b0;
      offset_valid <= 1'b0;
      tile_request_valid <= 1'b0;
    end else begin
      product_valid <= queue_pop;
      offset_valid <= product_valid;
      if (offset_valid) begin
        tile_request_valid <= 1'b1;
      end else if (tile_request_ready) begin
        tile_request_valid <= 1'b0;
      end
    end
  end

  assign tile_request_address = {address_units, 8'h00};

endmodule
