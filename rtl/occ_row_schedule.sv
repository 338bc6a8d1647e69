// Row task schedule and row buffer ring

module occ_row_schedule
  import occ_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            frame_start,
  input  logic [9:0]      frame_width,
  input  logic [9:0]      frame_height,

  // Row fetch commands
  output logic            fetch_valid,
  input  logic            fetch_ready,
  output logic [1:0]      fetch_level,
  output logic [9:0]      fetch_row,
  output logic [1:0]      fetch_buffer,
  output logic [9:0]      fetch_width,
  input  logic [3:0]      row_complete,

  // Row tasks
  output logic            task_valid,
  input  logic            task_ready,
  output logic [1:0]      task_level,
  output logic [9:0]      task_row,
  output logic [2:0][1:0] task_buffer,
  output logic [9:0]      task_width,
  output logic [9:0]      task_height,
  input  logic            row_done,

  // Band block progress
  input  logic            insert_accept,
  input  logic            refine_done,

  // Level-0 rows out
  output logic            final_row_valid,
  input  logic            final_row_ready,
  output logic [9:0]      final_row,
  input  logic            row_sent
);

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_PICK,
    SEQUENCE_CHECK,
    SEQUENCE_PUSH
  } sequence_state_t;

  typedef enum logic [1:0] {
    TASK_WAIT,
    TASK_OFFER,
    TASK_RUN
  } task_state_t;

  localparam int COUNT_BITS = 16;
  localparam int FINAL_DEPTH = 8;
  localparam int BUFFERS = 4;
  localparam logic [9:0] LABEL_ROWS = 10'd8;

  // Level sizes
  logic [9:0] width_half;
  logic [9:0] width_quarter;
  logic [9:0] height_half;
  logic [9:0] height_quarter;
  logic [2:0][9:0] level_width;
  logic [2:0][9:0] level_height;
  logic [2:0][9:0] level_last_row;

  // Task sequence
  sequence_state_t sequence_state;
  logic [1:0] start_delay;
  logic [7:0] group;
  logic [2:0] slot;
  logic [10:0] level0_row;
  logic level0_skip;
  logic [10:0] level1_row;
  logic [1:0] pick_level;
  logic [10:0] pick_row;
  logic pick_skip;
  logic [1:0] candidate_level;
  logic [10:0] candidate_row;
  logic candidate_skip;
  logic [9:0] candidate_last_row;
  logic [1:0] candidate_source;
  logic [2:0][9:0] candidate_rows;
  logic candidate_exists;
  logic candidate_final;
  logic push;

  // Current and next task, rows clamp(y-1), y and clamp(y+1)
  logic [1:0] current_level;
  logic [2:0][9:0] current_rows;
  logic [1:0] current_source;
  logic [1:0] upcoming_level;
  logic [2:0][9:0] upcoming_rows;
  logic [1:0] upcoming_source;
  logic current_valid;
  logic upcoming_valid;
  task_state_t task_state;
  logic advance;
  logic changed;

  // Ring state
  logic [BUFFERS-1:0] buffer_valid;
  logic [BUFFERS-1:0] buffer_complete;
  logic [BUFFERS-1:0][1:0] buffer_level;
  logic [BUFFERS-1:0][9:0] buffer_row;
  logic [BUFFERS-1:0] current_match [3];
  logic [BUFFERS-1:0] upcoming_match [3];
  logic [BUFFERS-1:0] current_uses;
  logic [BUFFERS-1:0] upcoming_uses;
  logic [BUFFERS-1:0] filling;
  logic [BUFFERS-1:0] free_clean;
  logic [BUFFERS-1:0] free_any;
  logic [2:0] current_missing;
  logic [2:0] upcoming_missing;
  logic [2:0] current_filled;
  logic fetch_for_current;
  logic fetch_for_upcoming;
  logic [1:0] missing_index;
  logic [9:0] missing_row;
  logic [1:0] missing_level;
  logic [1:0] victim;
  logic victim_found;
  logic allocate;
  logic [1:0] ready_buffer [3];

  // Dependencies
  logic [COUNT_BITS-1:0] insert_count;
  logic [COUNT_BITS-1:0] insert_count_next;
  logic [COUNT_BITS-1:0] refine_count;
  logic [9:0] sent_count;
  logic [COUNT_BITS-1:0] level1_mark [4];
  logic [COUNT_BITS-1:0] source_margin;
  logic [COUNT_BITS-1:0] final_margin;
  logic source_refined;
  logic window_free;
  logic dependency_ready;
  logic offer;

  // Level-0 rows out
  logic [COUNT_BITS-1:0] final_mark [FINAL_DEPTH];
  logic [3:0] final_write;
  logic [3:0] final_read;
  logic final_waiting;
  logic final_accept;

  // Level sizes from the frame configuration
  assign width_half = 10'((11'(frame_width) + 11'd1) >> 1);
  assign width_quarter = 10'((11'(frame_width) + 11'd3) >> 2);
  assign height_half = 10'((11'(frame_height) + 11'd1) >> 1);
  assign height_quarter = 10'((11'(frame_height) + 11'd3) >> 2);

  assign level_width[0] = frame_width;
  assign level_width[1] = width_half;
  assign level_width[2] = width_quarter;
  assign level_height[0] = frame_height;
  assign level_height[1] = height_half;
  assign level_height[2] = height_quarter;
  assign level_last_row[0] = frame_height - 10'd1;
  assign level_last_row[1] = height_half - 10'd1;
  assign level_last_row[2] = height_quarter - 10'd1;

  // Pick the task of the slot
  // Group g runs level 2 row 0 (group 0 only), level 2 row g+1, level 1 rows 2g and 2g+1,
  // then level 0 rows 4g-2 to 4g+1.
  assign level0_row = {1'b0, group, 2'd0} + 11'(slot[1:0]) - 11'd2;
  assign level0_skip = group == 8'd0 && !slot[1];
  assign level1_row = {2'd0, group, slot[0]};

  always_comb begin
    pick_level = 2'd0;
    pick_row = level0_row;
    pick_skip = level0_skip;
    case (slot)
      3'd0: begin
        pick_level = 2'd2;
        pick_row = '0;
        pick_skip = group != 8'd0;
      end
      3'd1: begin
        pick_level = 2'd2;
        pick_row = 11'(group) + 11'd1;
        pick_skip = 1'b0;
      end
      3'd2,
      3'd3: begin
        pick_level = 2'd1;
        pick_row = level1_row;
        pick_skip = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // Check and clamp the candidate
  assign candidate_last_row = level_last_row[candidate_level];
  assign candidate_exists = !candidate_skip && candidate_row <= 11'(candidate_last_row);
  assign candidate_final = candidate_level == 2'd0 && candidate_row[9:0] == candidate_last_row;

  // Last level-1 row that a level-0 row reads, modulo 4
  // min((y+1)/2, H1-1) is y/2 for the last row and (y+1)/2 for every other row.
  assign candidate_source = candidate_row[9:0] == level_last_row[0]
                            ? candidate_row[2:1]
                            : 2'((candidate_row[2:0] + 3'd1) >> 1);

  assign candidate_rows[0] = candidate_row[9:0] == 10'd0 ? 10'd0 : candidate_row[9:0] - 10'd1;
  assign candidate_rows[1] = candidate_row[9:0];
  assign candidate_rows[2] = candidate_row[9:0] == candidate_last_row
                             ? candidate_row[9:0]
                             : candidate_row[9:0] + 10'd1;

  // Step through the slots
  // The sequence starts two cycles after frame_start, so it never sees the previous frame's sizes.
  assign push = sequence_state == SEQUENCE_PUSH && (!upcoming_valid || advance);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      sequence_state <= SEQUENCE_IDLE;
      start_delay <= {1'b0, frame_start};
      group <= '0;
      slot <= '0;
    end else begin
      start_delay <= {start_delay[0], 1'b0};
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (start_delay[1]) begin
            sequence_state <= SEQUENCE_PICK;
          end
        end
        SEQUENCE_PICK: begin
          sequence_state <= SEQUENCE_CHECK;
        end
        SEQUENCE_CHECK: begin
          if (candidate_exists) begin
            sequence_state <= SEQUENCE_PUSH;
          end else begin
            sequence_state <= SEQUENCE_PICK;
            slot <= slot + 3'd1;
            if (slot == 3'd7) begin
              group <= group + 8'd1;
            end
          end
        end
        SEQUENCE_PUSH: begin
          if (push) begin
            if (candidate_final) begin
              sequence_state <= SEQUENCE_IDLE;
            end else begin
              sequence_state <= SEQUENCE_PICK;
            end
            slot <= slot + 3'd1;
            if (slot == 3'd7) begin
              group <= group + 8'd1;
            end
          end
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_state == SEQUENCE_PICK) begin
      candidate_level <= pick_level;
      candidate_row <= pick_row;
      candidate_skip <= pick_skip;
    end
  end

  // Current and next task
  assign advance = task_state == TASK_RUN && row_done;

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      current_valid <= 1'b0;
      upcoming_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= upcoming_valid || push;
      upcoming_valid <= upcoming_valid && push;
    end else if (push) begin
      current_valid <= 1'b1;
      upcoming_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (upcoming_valid) begin
        current_level <= upcoming_level;
        current_rows <= upcoming_rows;
        current_source <= upcoming_source;
      end else begin
        current_level <= candidate_level;
        current_rows <= candidate_rows;
        current_source <= candidate_source;
      end
      upcoming_level <= candidate_level;
      upcoming_rows <= candidate_rows;
      upcoming_source <= candidate_source;
    end else if (push && !current_valid) begin
      current_level <= candidate_level;
      current_rows <= candidate_rows;
      current_source <= candidate_source;
    end else if (push) begin
      upcoming_level <= candidate_level;
      upcoming_rows <= candidate_rows;
      upcoming_source <= candidate_source;
    end
  end

  // Match rows to buffers
  // The matches are one cycle old. Any change to the queue or the ring blocks decisions for a cycle, so a row is never
  // fetched twice and a task never names a stale buffer.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        current_match[k][b] <= current_valid && buffer_valid[b] && buffer_level[b] == current_level
                               && buffer_row[b] == current_rows[k];
        upcoming_match[k][b] <= upcoming_valid && buffer_valid[b] && buffer_level[b] == upcoming_level
                                && buffer_row[b] == upcoming_rows[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      changed <= 1'b1;
    end else begin
      changed <= allocate || advance || push;
    end
  end

  always_comb begin
    current_uses = '0;
    upcoming_uses = '0;
    for (int k = 0; k < 3; k++) begin
      current_uses = current_uses | current_match[k];
      upcoming_uses = upcoming_uses | upcoming_match[k];
      current_missing[k] = current_valid && current_match[k] == '0;
      upcoming_missing[k] = upcoming_valid && upcoming_match[k] == '0;
      current_filled[k] = (current_match[k] & buffer_complete) != '0;
    end
  end

  assign filling = buffer_valid & ~buffer_complete;
  assign free_clean = ~current_uses & ~upcoming_uses & ~filling;
  assign free_any = ~current_uses & ~filling;

  // Choose the row to fetch
  // Rows of the current task come first. The next task's rows go only into buffers that neither task needs.
  assign fetch_for_current = current_missing != '0;
  assign fetch_for_upcoming = !fetch_for_current && upcoming_missing != '0;

  always_comb begin
    missing_index = 2'd2;
    if (fetch_for_current) begin
      for (int k = 2; k >= 0; k--) begin
        if (current_missing[k]) begin
          missing_index = 2'(k);
        end
      end
    end else begin
      for (int k = 2; k >= 0; k--) begin
        if (upcoming_missing[k]) begin
          missing_index = 2'(k);
        end
      end
    end
  end

  assign missing_row = fetch_for_current ? current_rows[missing_index] : upcoming_rows[missing_index];
  assign missing_level = fetch_for_current ? current_level : upcoming_level;

  // Choose the victim buffer
  always_comb begin
    victim = '0;
    victim_found = 1'b0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (fetch_for_current && free_any[b]) begin
        victim = 2'(b);
        victim_found = 1'b1;
      end
    end
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (free_clean[b]) begin
        victim = 2'(b);
        victim_found = 1'b1;
      end
    end
  end

  assign allocate = !changed && !fetch_valid && (fetch_for_current || fetch_for_upcoming) && victim_found;

  // Ring state
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      buffer_valid <= '0;
      buffer_complete <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (allocate && victim == 2'(b)) begin
          buffer_valid[b] <= 1'b1;
          buffer_complete[b] <= 1'b0;
        end else if (row_complete[b]) begin
          buffer_complete[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_level[victim] <= missing_level;
      buffer_row[victim] <= missing_row;
    end
  end

  // Row fetch command
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      fetch_valid <= 1'b0;
    end else if (allocate) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      fetch_level <= missing_level;
      fetch_row <= missing_row;
      fetch_buffer <= victim;
      fetch_width <= level_width[missing_level];
    end
  end

  // Count band blocks
  assign insert_count_next = insert_count + COUNT_BITS'(insert_accept);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      insert_count <= '0;
      refine_count <= '0;
      sent_count <= '0;
    end else begin
      insert_count <= insert_count_next;
      refine_count <= refine_count + COUNT_BITS'(refine_done);
      sent_count <= sent_count + 10'(row_sent);
    end
  end

  // Mark the inserts at each level-1 row end
  always_ff @(posedge clk) begin
    if (advance && current_level == 2'd1) begin
      level1_mark[current_rows[1][1:0]] <= insert_count_next;
    end
  end

  // Level-0 dependencies
  // A level-0 row waits for the refinement of every band block inserted up to the last level-1 row that it reads,
  // and for row y-8 to leave, because row y takes that row's label map slot.
  // The counts wrap. A mark is compared only while it lies within a few thousand band blocks of the refine count,
  // so the sign of the difference decides.
  assign source_margin = refine_count - level1_mark[current_source];
  assign final_margin = refine_count - final_mark[final_read[2:0]];

  always_ff @(posedge clk) begin
    source_refined <= !source_margin[COUNT_BITS-1];
    window_free <= current_rows[1] < sent_count + LABEL_ROWS;
  end

  assign dependency_ready = current_level != 2'd0 || (source_refined && window_free);

  // Offer the current task
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      ready_buffer[k] = '0;
      for (int b = BUFFERS - 1; b >= 0; b--) begin
        if (current_match[k][b] && buffer_complete[b]) begin
          ready_buffer[k] = 2'(b);
        end
      end
    end
  end

  assign offer = !changed && current_valid && task_state == TASK_WAIT && current_filled == 3'b111 && dependency_ready;

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      task_state <= TASK_WAIT;
      task_valid <= 1'b0;
    end else begin
      case (task_state)
        TASK_WAIT: begin
          if (offer) begin
            task_state <= TASK_OFFER;
            task_valid <= 1'b1;
          end
        end
        TASK_OFFER: begin
          if (task_ready) begin
            task_state <= TASK_RUN;
            task_valid <= 1'b0;
          end
        end
        TASK_RUN: begin
          if (row_done) begin
            task_state <= TASK_WAIT;
          end
        end
        default: begin
          task_state <= TASK_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      task_level <= current_level;
      task_row <= current_rows[1];
      task_buffer <= {ready_buffer[2], ready_buffer[1], ready_buffer[0]};
      task_width <= level_width[current_level];
      task_height <= level_height[current_level];
    end
  end

  // Queue the finished level-0 rows
  always_ff @(posedge clk) begin
    if (advance && current_level == 2'd0) begin
      final_mark[final_write[2:0]] <= insert_count_next;
    end
  end

  assign final_waiting = final_write != final_read;
  assign final_accept = final_row_valid && final_row_ready;

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      final_write <= '0;
      final_read <= '0;
      final_row_valid <= 1'b0;
      final_row <= '0;
    end else begin
      if (advance && current_level == 2'd0) begin
        final_write <= final_write + 4'd1;
      end
      if (final_accept) begin
        final_read <= final_read + 4'd1;
        final_row <= final_row + 10'd1;
        final_row_valid <= 1'b0;
      end else begin
        final_row_valid <= final_waiting && !final_margin[COUNT_BITS-1];
      end
    end
  end

endmodule
