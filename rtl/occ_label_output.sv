// Level-0 label stream

module occ_label_output
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          frame_start,
  input  frame_config_t frame_config,
  input  logic          stall_output,

  input  logic          final_row_valid,
  output logic          final_row_ready,
  input  logic [9:0]    final_row,
  output logic          row_sent,

  output logic          map_read_valid,
  input  logic          map_read_ready,
  output logic [7:0]    map_read_address,
  input  logic          map_read_data_valid,
  input  logic [63:0]   map_read_data,

  output logic          output_almost_full_next,
  output logic          frame_done,

  output logic [31:0]   lbl_data,
  output logic          lbl_last,
  output logic          lbl_valid,
  input  logic          lbl_ready
);

  // Hold four map words, which are eight stream words
  localparam int ENTRIES = 4;

  logic [9:0] width_minus_one;
  logic [3:0] last_map_word;
  logic odd_word_count;
  logic [9:0] last_row;

  logic row_active;
  logic [9:0] row;
  logic [3:0] map_word;
  logic row_accept;
  logic last_read;
  logic read_accept;
  logic almost_full;
  logic pending_two;
  logic pending_last;

  logic [63:0] entry_data [ENTRIES];
  logic [63:0] head_entry;
  logic [ENTRIES-1:0] entry_two;
  logic [ENTRIES-1:0] entry_last;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] entry_count;
  logic high_half;
  logic head_valid;
  logic head_final_word;
  logic word_pop;
  logic entry_pop;
  logic output_valid;

  // Take the row geometry at frame start
  assign width_minus_one = frame_config.width_blocks - 10'd1;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      last_map_word <= width_minus_one[8:5];
      odd_word_count <= !width_minus_one[4];
      last_row <= frame_config.height_blocks - 10'd1;
    end
  end

  // Accept one row at a time
  assign final_row_ready = !row_active && !reset;
  assign row_accept = final_row_valid && final_row_ready;

  // Read the row's map words in order
  assign last_read = map_word == last_map_word;
  assign map_read_valid = row_active && !almost_full && !stall_output;
  assign map_read_address = {1'b1, row[2:0], map_word};
  assign read_accept = map_read_valid && map_read_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_active <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      row_sent <= read_accept && last_read;
      if (row_accept) begin
        row_active <= 1'b1;
      end else if (read_accept && last_read) begin
        row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_accept) begin
      row <= final_row;
      map_word <= 4'd0;
    end else if (read_accept) begin
      map_word <= map_word + 4'd1;
    end
  end

  // Tag the word in flight, used only in the cycle its data returns
  always_ff @(posedge clk) begin
    pending_two <= !(last_read && odd_word_count);
    pending_last <= last_read && row == last_row;
  end

  // Leave room for the word in flight and one more request. Pops are left out to keep lbl_ready off
  // this path, which fans out to every region's stall copy.
  assign output_almost_full_next = ({1'b0, entry_count} + 4'(map_read_data_valid) + 4'(read_accept)) >= 4'(ENTRIES);

  // Store map words as they return
  always_ff @(posedge clk) begin
    if (map_read_data_valid) begin
      entry_data[write_pointer] <= map_read_data;
      entry_two[write_pointer] <= pending_two;
      entry_last[write_pointer] <= pending_last;
    end
  end

  // Send the low half, then the high half
  assign head_entry = entry_data[read_pointer];
  assign head_valid = entry_count != 3'd0;
  assign head_final_word = high_half || !entry_two[read_pointer];
  assign word_pop = head_valid && (!output_valid || lbl_ready);
  assign entry_pop = word_pop && head_final_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      entry_count <= 3'd0;
      high_half <= 1'b0;
      almost_full <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (map_read_data_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (entry_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entry_count <= entry_count + 3'(map_read_data_valid) - 3'(entry_pop);
      if (word_pop) begin
        high_half <= !head_final_word;
      end
      almost_full <= output_almost_full_next;
      frame_done <= lbl_valid && lbl_ready && lbl_last;
    end
  end

  // Output register
  // The stage refills from the head in the cycle its word is taken. It sits outside the four entries, so the
  // almost-full count needs no change.
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      lbl_last <= 1'b0;
    end else if (word_pop) begin
      output_valid <= 1'b1;
      lbl_last <= entry_last[read_pointer] && head_final_word;
    end else if (lbl_ready) begin
      output_valid <= 1'b0;
      lbl_last <= 1'b0;
    end
  end

  // Offer no word while the synchronized reset is asserted
  // The register clears only at the first edge at which the reset acts, one cycle late for the port.
  assign lbl_valid = output_valid && !reset;

  always_ff @(posedge clk) begin
    if (word_pop) begin
      lbl_data <= high_half ? head_entry[63:32] : head_entry[31:0];
    end
  end

endmodule
