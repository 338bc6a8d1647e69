// Band marker

module occ_band_marker #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [1:0]       task_level,
  input  logic [9:0]       task_row,
  input  logic [9:0]       task_width,
  input  logic [9:0]       task_height,
  input  logic             pop,
  output logic             ready,
  output logic [LANES-1:0] band,
  output logic             map_read_valid,
  input  logic             map_read_ready,
  output logic [7:0]       map_read_address,
  input  logic             map_read_data_valid,
  input  logic [63:0]      map_read_data
);

  // Register task constants
  // Stream 0 reads parent row (y-1)/2 and stream 1 parent row (y+1)/2.
  logic started;
  logic level_zero;
  logic row_odd;
  logic row_above_inside;
  logic row_below_inside;
  logic [1:0] stream_used;
  logic [1:0][1:0] stream_slot;
  logic [3:0] word_count;
  logic [9:0] width;
  logic [9:0] task_row_above;
  logic [9:0] task_row_below;
  logic marking;
  logic band_enable;

  assign task_row_above = task_row - 10'd1;
  assign task_row_below = task_row + 10'd1;
  assign marking = (task_level != 2'd2);

  always_ff @(posedge clk) begin
    if (start) begin
      band_enable <= marking;
      level_zero <= (task_level == 2'd0);
      row_odd <= task_row[0];
      row_above_inside <= (task_row != 10'd0);
      row_below_inside <= (task_row_below < task_height);
      stream_used[0] <= marking && (task_row != 10'd0);
      stream_used[1] <= marking && (!task_row[0] || task_row_below < task_height);
      stream_slot[0] <= task_row_above[2:1];
      stream_slot[1] <= task_row_below[2:1];
      word_count <= 4'((task_width + 10'd63) >> 6);
      width <= task_width;
    end
  end

  // Track the next entry's position
  logic [9:0] column;
  logic wrap;
  logic more_words;
  logic push;
  logic parent_advance;
  logic words_ready;

  assign wrap = (column[5:1] == 5'd31);
  assign more_words = ({1'b0, column[9:6]} + 5'd1) < {1'b0, word_count};
  assign parent_advance = push && (LANES == 2 || column[0]);

  // Hold two words a stream
  // Word 0 shifts out one parent a step while word 1 is prefetched.
  logic [1:0][63:0] word0;
  logic [1:0][63:0] word1;
  logic [1:0] word0_valid;
  logic [1:0] word1_valid;
  logic [1:0][1:0] previous;
  logic [1:0][1:0] current;
  logic [1:0][3:0] request_word;
  logic returning;
  logic returning_stream;
  logic request_stream;

  // Choose the next request
  logic [1:0][1:0] held;
  logic [1:0] wants;
  logic choose_below;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      held[stream] = 2'(word0_valid[stream]) + 2'(word1_valid[stream])
                   + 2'(returning && returning_stream == 1'(stream));
      wants[stream] = started && stream_used[stream] && (request_word[stream] < word_count)
                    && (held[stream] < 2'd2);
    end
    choose_below = wants[1] && (!wants[0] || held[1] < held[0]);
  end

  // Request a word every second cycle at most
  always_ff @(posedge clk) begin
    if (reset || start) begin
      map_read_valid <= 1'b0;
      returning <= 1'b0;
      request_word <= '0;
    end else begin
      returning <= map_read_valid && map_read_ready;
      if (map_read_valid && map_read_ready) begin
        map_read_valid <= 1'b0;
        request_word[request_stream] <= request_word[request_stream] + 4'd1;
      end else if (!map_read_valid && (wants[0] || wants[1])) begin
        map_read_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!map_read_valid) begin
      request_stream <= choose_below;
      map_read_address <= {1'b0, level_zero, stream_slot[choose_below], request_word[choose_below]};
    end
    if (map_read_valid && map_read_ready) begin
      returning_stream <= request_stream;
    end
  end

  // Shift and fill the words
  // Read data fills a word in the cycle it arrives, even while the issue point is held.
  logic [1:0][63:0] next_word0;
  logic [1:0][63:0] next_word1;
  logic [1:0] next_word0_valid;
  logic [1:0] next_word1_valid;

  always_comb begin
    for (int stream = 0; stream < 2; stream++) begin
      next_word0[stream] = word0[stream];
      next_word1[stream] = word1[stream];
      next_word0_valid[stream] = word0_valid[stream];
      next_word1_valid[stream] = word1_valid[stream];
      if (parent_advance && wrap) begin
        next_word0[stream] = word1[stream];
        next_word0_valid[stream] = word1_valid[stream];
        next_word1_valid[stream] = 1'b0;
      end else if (parent_advance) begin
        next_word0[stream] = word0[stream] >> 2;
      end
      if (returning && returning_stream == 1'(stream)) begin
        if (!next_word0_valid[stream]) begin
          next_word0[stream] = map_read_data;
          next_word0_valid[stream] = 1'b1;
        end else begin
          next_word1[stream] = map_read_data;
          next_word1_valid[stream] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      word0_valid <= 2'b00;
      word1_valid <= 2'b00;
    end else begin
      word0_valid <= next_word0_valid;
      word1_valid <= next_word1_valid;
    end
  end

  always_ff @(posedge clk) begin
    word0 <= next_word0;
    word1 <= next_word1;
    if (parent_advance) begin
      previous <= current;
    end
  end

  // Check that the words are ready
  always_comb begin
    words_ready = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      if (stream_used[stream] && !(word0_valid[stream] && (word1_valid[stream] || !wrap || !more_words))) begin
        words_ready = 1'b0;
      end
    end
  end

  // Upsample the parents
  logic [1:0][1:0] following;
  logic [1:0] centre_label;
  logic [LANES-1:0] new_band;

  for (genvar stream = 0; stream < 2; stream++) begin : g_parent
    assign current[stream] = word0[stream][1:0];
    assign following[stream] = wrap ? word1[stream][1:0] : word0[stream][3:2];
  end

  assign centre_label = row_odd ? current[0] : current[1];

  // Mark band blocks inside the level
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0] x;
      logic even;
      logic left_inside;
      logic right_inside;
      logic [1:0][1:0] left_label;
      logic [1:0][1:0] right_label;
      logic above_change;
      logic middle_change;
      logic below_change;
      x = column + 10'(lane);
      even = !x[0];
      left_inside = (x != 10'd0);
      right_inside = (x + 10'd1 < width);
      for (int stream = 0; stream < 2; stream++) begin
        left_label[stream] = even ? previous[stream] : current[stream];
        right_label[stream] = even ? current[stream] : following[stream];
      end
      above_change = (left_inside && left_label[0] != centre_label)
                   || current[0] != centre_label
                   || (right_inside && right_label[0] != centre_label);
      below_change = (left_inside && left_label[1] != centre_label)
                   || current[1] != centre_label
                   || (right_inside && right_label[1] != centre_label);
      if (row_odd) begin
        middle_change = (left_inside && left_label[0] != centre_label)
                      || (right_inside && right_label[0] != centre_label);
      end else begin
        middle_change = (left_inside && left_label[1] != centre_label)
                      || (right_inside && right_label[1] != centre_label);
      end
      new_band[lane] = band_enable
                     && x < width
                     && ((row_above_inside && above_change) || middle_change
                         || (row_below_inside && below_change));
    end
  end

  // Queue entries ahead of the issue point
  // The fill decision sees only registers, so a full queue skips a cycle and still gives one
  // entry a cycle.
  logic [1:0][LANES-1:0] queue;
  logic [1:0][LANES-1:0] next_queue;
  logic [1:0] count;
  logic [1:0] next_count;

  assign push = started && column < width && count != 2'd2 && words_ready;

  always_comb begin
    next_queue = queue;
    next_count = count;
    if (pop) begin
      next_queue[0] = queue[1];
      next_count = next_count - 2'd1;
    end
    if (push) begin
      next_queue[next_count[0]] = new_band;
      next_count = next_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      count <= 2'd0;
      column <= 10'd0;
    end else begin
      count <= next_count;
      if (push) begin
        column <= column + 10'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= next_queue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  assign ready = (count != 2'd0);
  assign band = queue[0];

  // Check the read latency
  always_ff @(posedge clk) begin
    if (!reset && returning) begin
      assert (map_read_data_valid);
    end
  end

endmodule
