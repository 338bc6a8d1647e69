// Yildun-OCC reference model

package occ_model_pkg;

  // Frame configuration
  typedef struct packed {
    int width_blocks;
    int height_blocks;
    int phase;
    int error_limit;
    int sad_limit;
    int stripe_x0;
    int frame_width;
    int frame_height;
  } model_config_t;

  // Label codes
  localparam int LABEL_NONE = 0;
  localparam int LABEL_COVERING = 1;
  localparam int LABEL_UNCOVERING = 2;
  localparam int LABEL_AMBIGUOUS = 3;

  // Largest scene. Fixed arrays are much faster than dynamic ones in Verilator.
  localparam int MOST_BLOCKS = 512 * 540 + 256 * 270 + 128 * 135;
  localparam int MOST_PIXELS = 1 << 20;
  localparam int MOST_WORDS = 540 * 32;

  // The model is a class because Verilator would inline package functions at every call
  class occ_model;

    // Scene, filled by the caller
    model_config_t configuration;
    int frame_width;
    int frame_height;
    int level_width[3];
    int level_height[3];
    int level_offset[3];
    logic [63:0] records[MOST_BLOCKS];
    logic [15:0] luma_a[MOST_PIXELS];
    logic [15:0] luma_b[MOST_PIXELS];

    // Results
    byte classified[MOST_BLOCKS];
    byte final_label[MOST_BLOCKS];
    bit band[MOST_BLOCKS];
    int smallest_sad[MOST_BLOCKS];
    int band_count[3];
    int refined_none_count;
    logic [31:0] output_words[MOST_WORDS];
    int output_word_count;
    int work_list[MOST_BLOCKS];
    int work_count;

    // Candidate and origin results of the last call
    int candidate_x[4];
    int candidate_y[4];
    int origin_a_x;
    int origin_a_y;
    int origin_b_x;
    int origin_b_y;
    bit origin_clamped;

    // Refinement coverage
    int parity_bins[4];
    int shift_bins_a[16];
    int shift_bins_b[16];
    int clamped_origins;

    // Tile count results
    int tile_misses;
    int tile_misses_level[2];
    int tile_distinct;
    int tile_lookup_waits;
    int tile_most_misses_block;
    int tile_most_pinned;
    int tile_row_aliases;
    longint tile_window_sum;

    // Round half away from zero of value / 2**shift
    function int rhaz(int value, int shift);
      int magnitude;
      magnitude = (value < 0) ? -value : value;
      magnitude = (magnitude + (1 << (shift - 1))) >> shift;
      return (value < 0) ? -magnitude : magnitude;
    endfunction

    function int clamp(int value, int low, int high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    function int negate_saturated(int value);
      return (value == -1024) ? 1023 : -value;
    endfunction

    // Record fields
    function int signed_field(logic [63:0] record, int low);
      logic signed [10:0] value;
      value = record[low+:11];
      return int'(value);
    endfunction

    function int forward_x(logic [63:0] record);
      return signed_field(record, 0);
    endfunction

    function int forward_y(logic [63:0] record);
      return signed_field(record, 11);
    endfunction

    function int backward_x(logic [63:0] record);
      return signed_field(record, 22);
    endfunction

    function int backward_y(logic [63:0] record);
      return signed_field(record, 33);
    endfunction

    function int forward_error(logic [63:0] record);
      return int'(record[53:44]);
    endfunction

    function int backward_error(logic [63:0] record);
      return int'(record[63:54]);
    endfunction

    function logic [63:0] make_record(int fx, int fy, int bx, int by, int fe, int be);
      logic [63:0] record;
      record[10:0] = 11'(fx);
      record[21:11] = 11'(fy);
      record[32:22] = 11'(bx);
      record[43:33] = 11'(by);
      record[53:44] = 10'(fe);
      record[63:54] = 10'(be);
      return record;
    endfunction

    // Set the frame size and allocate the scene
    function void set_geometry(model_config_t value);
      int total;
      configuration = value;
      level_width[0] = value.width_blocks;
      level_height[0] = value.height_blocks;
      for (int level = 1; level < 3; level++) begin
        level_width[level] = (level_width[level-1] + 1) / 2;
        level_height[level] = (level_height[level-1] + 1) / 2;
      end
      total = 0;
      for (int level = 0; level < 3; level++) begin
        level_offset[level] = total;
        total += level_width[level] * level_height[level];
      end
      frame_width = value.frame_width;
      frame_height = value.frame_height;
    endfunction

    function int total_blocks();
      return level_offset[2] + level_width[2] * level_height[2];
    endfunction

    function int block_index(int level, int x, int y);
      return level_offset[level] + y * level_width[level] + x;
    endfunction

    function logic [63:0] record_clamped(int level, int x, int y);
      int cx;
      int cy;
      cx = clamp(x, 0, level_width[level] - 1);
      cy = clamp(y, 0, level_height[level] - 1);
      return records[block_index(level, cx, cy)];
    endfunction

    function int luma_value_a(int x, int y);
      return int'(luma_a[y * frame_width + x][9:2]);
    endfunction

    function int luma_value_b(int x, int y);
      return int'(luma_b[y * frame_width + x][9:2]);
    endfunction

    // Classification of one block
    function int classify_block(int level, int x, int y);
      logic [63:0] record;
      int phase;
      int offset_x;
      int offset_y;
      bit hit_forward;
      bit hit_backward;
      int fe;
      int be;
      phase = configuration.phase;
      hit_forward = 0;
      hit_backward = 0;
      for (int j = -1; j <= 1; j++) begin
        for (int i = -1; i <= 1; i++) begin
          record = record_clamped(level, x + i, y + j);

          // Forward projection by p
          offset_x = 16 * i + rhaz(forward_x(record) * phase, 6);
          offset_y = 16 * j + rhaz(forward_y(record) * phase, 6);
          if (offset_x >= -8 && offset_x < 8 && offset_y >= -8 && offset_y < 8) begin
            hit_forward = 1;
          end

          // Backward projection by 64 - p
          offset_x = 16 * i + rhaz(backward_x(record) * (64 - phase), 6);
          offset_y = 16 * j + rhaz(backward_y(record) * (64 - phase), 6);
          if (offset_x >= -8 && offset_x < 8 && offset_y >= -8 && offset_y < 8) begin
            hit_backward = 1;
          end
        end
      end

      // Label from the hits and the centre's errors
      record = records[block_index(level, x, y)];
      fe = forward_error(record);
      be = backward_error(record);
      if (hit_forward && hit_backward) begin
        if (fe <= configuration.error_limit && be <= configuration.error_limit) begin
          return LABEL_NONE;
        end
        if (fe > be) begin
          return LABEL_UNCOVERING;
        end
        if (be > fe) begin
          return LABEL_COVERING;
        end
        return LABEL_AMBIGUOUS;
      end
      if (hit_forward) begin
        return LABEL_COVERING;
      end
      if (hit_backward) begin
        return LABEL_UNCOVERING;
      end
      return LABEL_AMBIGUOUS;
    endfunction

    // Four candidate vectors of a block into candidate_x and candidate_y
    function void block_candidates(int level, int x, int y);
      logic [63:0] centre;
      logic [63:0] record;
      logic [63:0] farthest;
      int distance;
      int farthest_distance;
      centre = records[block_index(level, x, y)];
      farthest = centre;
      farthest_distance = -1;
      for (int j = -1; j <= 1; j++) begin
        for (int i = -1; i <= 1; i++) begin
          if (i != 0 || j != 0) begin
            record = record_clamped(level, x + i, y + j);
            distance = forward_x(record) - forward_x(centre);
            distance = (distance < 0) ? -distance : distance;
            if (forward_y(record) > forward_y(centre)) begin
              distance += forward_y(record) - forward_y(centre);
            end else begin
              distance += forward_y(centre) - forward_y(record);
            end

            // First in scan order wins a tie
            if (distance > farthest_distance) begin
              farthest_distance = distance;
              farthest = record;
            end
          end
        end
      end
      candidate_x[0] = forward_x(centre);
      candidate_y[0] = forward_y(centre);
      candidate_x[1] = negate_saturated(backward_x(centre));
      candidate_y[1] = negate_saturated(backward_y(centre));
      candidate_x[2] = forward_x(farthest);
      candidate_y[2] = forward_y(farthest);
      candidate_x[3] = negate_saturated(backward_x(farthest));
      candidate_y[3] = negate_saturated(backward_y(farthest));
    endfunction

    // Clamped frame A and B origins of one candidate
    function void displaced_origins(int level, int x, int y, int vector_x, int vector_y);
      int origin_x;
      int origin_y;
      int scaled_x;
      int scaled_y;
      int phase;
      int raw_a_x;
      int raw_a_y;
      int raw_b_x;
      int raw_b_y;
      phase = configuration.phase;
      if (level == 0) begin
        origin_x = configuration.stripe_x0 + 8 * x;
        origin_y = 8 * y;
      end else begin
        origin_x = configuration.stripe_x0 + 16 * x + 4;
        origin_y = 16 * y + 4;
      end
      scaled_x = vector_x * (1 << level);
      scaled_y = vector_y * (1 << level);
      raw_a_x = origin_x - rhaz(scaled_x * phase, 7);
      raw_a_y = origin_y - rhaz(scaled_y * phase, 7);
      raw_b_x = origin_x + rhaz(scaled_x * (64 - phase), 7);
      raw_b_y = origin_y + rhaz(scaled_y * (64 - phase), 7);
      origin_a_x = clamp(raw_a_x, 0, frame_width - 8);
      origin_a_y = clamp(raw_a_y, 0, frame_height - 8);
      origin_b_x = clamp(raw_b_x, 0, frame_width - 8);
      origin_b_y = clamp(raw_b_y, 0, frame_height - 8);
      origin_clamped = origin_a_x != raw_a_x || origin_a_y != raw_a_y || origin_b_x != raw_b_x ||
                       origin_b_y != raw_b_y;
    endfunction

    function int block_sad(int a_x, int a_y, int b_x, int b_y);
      int sum;
      int difference;
      sum = 0;
      for (int r = 0; r < 8; r++) begin
        for (int s = 0; s < 8; s++) begin
          difference = luma_value_a(a_x + s, a_y + r) - luma_value_b(b_x + s, b_y + r);
          sum += (difference < 0) ? -difference : difference;
        end
      end
      return sum;
    endfunction

    // Refined label of a band block
    function int refine_block(int level, int x, int y);
      int sad;
      int smallest;
      int label;
      block_candidates(level, x, y);
      smallest = 1 << 30;
      for (int k = 0; k < 4; k++) begin
        displaced_origins(level, x, y, candidate_x[k], candidate_y[k]);
        if (origin_clamped) begin
          clamped_origins++;
        end
        parity_bins[2 * (origin_a_y % 2) + (origin_b_y % 2)]++;
        shift_bins_a[origin_a_x % 16]++;
        shift_bins_b[origin_b_x % 16]++;
        sad = block_sad(origin_a_x, origin_a_y, origin_b_x, origin_b_y);
        if (sad < smallest) begin
          smallest = sad;
        end
      end
      smallest_sad[block_index(level, x, y)] = smallest;
      label = classified[block_index(level, x, y)];
      if (smallest <= configuration.sad_limit) begin
        refined_none_count++;
        return LABEL_NONE;
      end
      if (label == LABEL_COVERING || label == LABEL_UNCOVERING) begin
        return label;
      end
      return LABEL_AMBIGUOUS;
    endfunction

    // Band test from the upsampled labels of the coarser level
    function bit is_band_block(int level, int x, int y);
      int upsampled;
      int neighbour;
      upsampled = final_label[block_index(level + 1, x >> 1, y >> 1)];
      for (int j = -1; j <= 1; j++) begin
        for (int i = -1; i <= 1; i++) begin
          if (x + i >= 0 && x + i < level_width[level] && y + j >= 0 && y + j < level_height[level]) begin
            neighbour = final_label[block_index(level + 1, (x + i) >> 1, (y + j) >> 1)];
            if (neighbour != upsampled) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    // Final labels of every level and the output words
    function void model_run();
      int index;
      int words_per_row;
      refined_none_count = 0;
      clamped_origins = 0;
      for (int bin = 0; bin < 4; bin++) begin
        parity_bins[bin] = 0;
      end
      for (int bin = 0; bin < 16; bin++) begin
        shift_bins_a[bin] = 0;
        shift_bins_b[bin] = 0;
      end

      // Classify every level
      for (int level = 0; level < 3; level++) begin
        for (int y = 0; y < level_height[level]; y++) begin
          for (int x = 0; x < level_width[level]; x++) begin
            index = block_index(level, x, y);
            classified[index] = byte'(classify_block(level, x, y));
            band[index] = 0;
            smallest_sad[index] = -1;
          end
        end
      end

      // Level 2 is final as classified
      band_count[2] = 0;
      for (int y = 0; y < level_height[2]; y++) begin
        for (int x = 0; x < level_width[2]; x++) begin
          index = block_index(2, x, y);
          final_label[index] = classified[index];
        end
      end

      // Band marking and refinement, coarse first
      for (int level = 1; level >= 0; level--) begin
        band_count[level] = 0;
        for (int y = 0; y < level_height[level]; y++) begin
          for (int x = 0; x < level_width[level]; x++) begin
            index = block_index(level, x, y);
            band[index] = is_band_block(level, x, y);
            if (band[index]) begin
              band_count[level]++;
              final_label[index] = byte'(refine_block(level, x, y));
            end else begin
              final_label[index] = classified[index];
            end
          end
        end
      end

      // Pack level 0 into stream words
      words_per_row = (level_width[0] + 15) / 16;
      output_word_count = words_per_row * level_height[0];
      for (int y = 0; y < level_height[0]; y++) begin
        for (int word = 0; word < words_per_row; word++) begin
          output_words[y * words_per_row + word] = 32'd0;
          for (int field = 0; field < 16; field++) begin
            if (16 * word + field < level_width[0]) begin
              output_words[y * words_per_row + word][2*field+:2] =
                  2'(final_label[block_index(0, 16 * word + field, y)]);
            end
          end
        end
      end
      build_work_list();
    endfunction

    // Band blocks in the order of the row tasks
    function void build_work_list();
      int group;
      int level;
      int row;
      int task_level[8];
      int task_row[8];
      int task_count;
      work_count = 0;
      group = 0;
      while (1) begin
        task_count = 0;
        if (group == 0) begin
          task_level[task_count] = 2;
          task_row[task_count] = 0;
          task_count++;
        end
        task_level[task_count] = 2;
        task_row[task_count] = group + 1;
        task_count++;
        for (int k = 0; k < 2; k++) begin
          task_level[task_count] = 1;
          task_row[task_count] = 2 * group + k;
          task_count++;
        end
        for (int k = 0; k < 4; k++) begin
          task_level[task_count] = 0;
          task_row[task_count] = 4 * group - 2 + k;
          task_count++;
        end
        for (int t = 0; t < task_count; t++) begin
          level = task_level[t];
          row = task_row[t];
          if (row >= 0 && row < level_height[level]) begin
            for (int x = 0; x < level_width[level]; x++) begin
              if (band[block_index(level, x, row)]) begin
                work_list[work_count] = (level << 20) | (row << 10) | x;
                work_count++;
              end
            end
          end
        end
        if (4 * group + 1 >= level_height[0] - 1) begin
          break;
        end
        group++;
      end
    endfunction

    // Cache misses of the planned tile caches over the work list
    function void tile_count(int pinned_blocks);
      int tag_x[4][16];
      int tag_y[4][16];
      bit tag_valid[4][16];
      int last_user[4][16];
      int last_victim[4];
      int release_floor;
      int level;
      int x;
      int y;
      int block_misses;
      int frame_x;
      int frame_y;
      int tile_x_first;
      int tile_x_last;
      int tile_y_first;
      int tile_y_last;
      int cache;
      int slot;
      int pinned;
      bit found;
      bit seen[longint];
      longint key;
      for (int c = 0; c < 4; c++) begin
        last_victim[c] = 15;
        for (int s = 0; s < 16; s++) begin
          tag_valid[c][s] = 0;
          tag_x[c][s] = 0;
          tag_y[c][s] = 0;
          last_user[c][s] = -1;
        end
      end
      tile_misses = 0;
      tile_misses_level[0] = 0;
      tile_misses_level[1] = 0;
      tile_distinct = 0;
      tile_lookup_waits = 0;
      tile_most_misses_block = 0;
      tile_most_pinned = 0;
      tile_row_aliases = 0;
      tile_window_sum = 0;
      release_floor = 0;
      for (int position = 0; position < work_count; position++) begin
        level = work_list[position] >> 20;
        y = (work_list[position] >> 10) & 1023;
        x = work_list[position] & 1023;
        block_candidates(level, x, y);
        block_misses = 0;

        // Blocks older than the list and the refiner hold no pins
        if (release_floor < position - pinned_blocks + 1) begin
          release_floor = position - pinned_blocks + 1;
        end

        // One lookup per candidate, frame and tile row
        for (int k = 0; k < 4; k++) begin
          displaced_origins(level, x, y, candidate_x[k], candidate_y[k]);
          for (int frame = 0; frame < 2; frame++) begin
            frame_x = (frame == 0) ? origin_a_x : origin_b_x;
            frame_y = (frame == 0) ? origin_a_y : origin_b_y;
            tile_x_first = frame_x >> 4;
            tile_x_last = (frame_x + 7) >> 4;
            tile_y_first = frame_y >> 3;
            tile_y_last = (frame_y + 7) >> 3;
            for (int tile_y = tile_y_first; tile_y <= tile_y_last; tile_y++) begin
              for (int tile_x = tile_x_first; tile_x <= tile_x_last; tile_x++) begin
                cache = 2 * frame + (tile_x & 1);
                key = (longint'(frame) << 40) | (longint'(tile_y) << 20) | longint'(tile_x);
                if (!seen.exists(key)) begin
                  seen[key] = 1;
                  tile_distinct++;
                end

                // Resident tile of the same column 512 tile rows above, which differs only in row bit 9
                for (int s = 0; s < 16; s++) begin
                  if (tile_y >= 512 && tag_valid[cache][s] && tag_x[cache][s] == tile_x &&
                      tag_y[cache][s] == tile_y - 512) begin
                    tile_row_aliases++;
                  end
                end

                // Hit
                found = 0;
                for (int s = 0; s < 16; s++) begin
                  if (!found && tag_valid[cache][s] && tag_x[cache][s] == tile_x && tag_y[cache][s] == tile_y) begin
                    found = 1;
                    last_user[cache][s] = position;
                  end
                end

                // Miss takes the next unpinned slot, waiting for old blocks to leave
                if (!found) begin
                  slot = -1;
                  while (slot < 0) begin
                    for (int step = 1; step <= 16; step++) begin
                      if (slot < 0) begin
                        if (last_user[cache][(last_victim[cache] + step) % 16] < release_floor) begin
                          slot = (last_victim[cache] + step) % 16;
                        end
                      end
                    end
                    if (slot < 0) begin
                      tile_lookup_waits++;
                      release_floor++;
                    end
                  end
                  tag_valid[cache][slot] = 1;
                  tag_x[cache][slot] = tile_x;
                  tag_y[cache][slot] = tile_y;
                  last_user[cache][slot] = position;
                  last_victim[cache] = slot;
                  tile_misses++;
                  tile_misses_level[level]++;
                  block_misses++;
                end

                // Most slots pinned in one cache
                pinned = 0;
                for (int s = 0; s < 16; s++) begin
                  if (last_user[cache][s] >= release_floor) begin
                    pinned++;
                  end
                end
                if (pinned > tile_most_pinned) begin
                  tile_most_pinned = pinned;
                end
              end
            end
          end
        end
        tile_window_sum += position - release_floor + 1;
        if (block_misses > tile_most_misses_block) begin
          tile_most_misses_block = block_misses;
        end
      end
    endfunction

  endclass

endpackage
