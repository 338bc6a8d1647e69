// Tile tag lookup and allocation

module occ_tile_lookup (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic                   scan_en,

  // Lookup items
  input  logic                   item_valid,
  input  logic                   item_frame,
  input  logic                   item_last,
  input  logic [9:0]             item_row,
  input  logic                   item_two_rows,
  input  logic [8:0]             item_column_even,
  input  logic [8:0]             item_column_odd,
  input  logic                   item_present_even,
  input  logic                   item_present_odd,
  output logic                   item_retire,

  // Pins and fills
  input  logic [3:0][15:0]       list_pinned,
  output logic [3:0][15:0]       pinned,
  input  logic                   fill_done,
  input  logic [1:0]             fill_done_cache,
  input  logic [3:0]             fill_done_slot,
  output logic [3:0][15:0]       filled,

  // Finished block
  output logic                   complete_valid,
  output logic [3:0][15:0]       complete_mask,

  // Tile requests, even cache first
  input  logic                   room_one,
  input  logic                   room_two,
  output logic                   push_first,
  output logic                   push_second,
  output logic                   push_frame,
  output logic [9:0]             push_row,
  output logic [1:0]             first_cache,
  output logic [3:0]             first_slot,
  output logic [9:0]             first_tile_column,
  output logic [3:0]             second_slot,
  output logic [9:0]             second_tile_column,

  // Tags
  output logic [3:0][15:0]       tag_valid,
  output logic [3:0][15:0][8:0]  tag_column,
  output logic [3:0][15:0][9:0]  tag_row
);

  // First free slot above the last victim, else the first free slot, as a
  // log-depth prefix over the free vector written twice
  function automatic logic [15:0] first_free(input logic [15:0] free, input logic [15:0] above);
    logic [31:0] candidates;
    logic [31:0] seen;
    logic [31:0] first;
    candidates = {free, free & above};
    seen = candidates;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      seen = seen | (seen << distance);
    end
    first = candidates & ~(seen << 1);
    return first[15:0] | first[31:16];
  endfunction

  function automatic logic [3:0] slot_index(input logic [15:0] one_hot);
    slot_index = '0;
    for (int slot = 0; slot < 16; slot++) begin
      if (one_hot[slot]) begin
        slot_index = slot_index | 4'(slot);
      end
    end
  endfunction

  // One step is one candidate, frame and tile row
  typedef struct packed {
    logic       frame;
    logic [9:0] row;
    logic [8:0] column_even;
    logic [8:0] column_odd;
    logic       last;
    logic       final_row;
  } step_t;

  // Stage A: step key, compared against the tags
  step_t a_step;
  logic a_present_even;
  logic a_present_odd;
  logic a_valid;
  logic a_take;
  logic b_load;

  assign a_take = !a_valid || b_load;
  assign item_retire = a_take && item_valid && !(a_valid && !a_step.final_row);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      a_valid <= 1'b0;
    end else if (a_take) begin
      a_valid <= item_valid || (a_valid && !a_step.final_row);
    end
  end

  // The second tile row of an item follows its first
  logic a_clock;

  occ_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (a_take),
    .scan_en   (scan_en),
    .gated_clk (a_clock)
  );

  always_ff @(posedge a_clock) begin
    if (a_valid && !a_step.final_row) begin
      a_step.row <= a_step.row + 10'd1;
      a_step.final_row <= 1'b1;
    end else begin
      a_step.frame <= item_frame;
      a_step.row <= item_row;
      a_step.column_even <= item_column_even;
      a_step.column_odd <= item_column_odd;
      a_present_even <= item_present_even;
      a_present_odd <= item_present_odd;
      a_step.last <= item_last;
      a_step.final_row <= !item_two_rows;
    end
  end

  // Tag match; a slot whose fill is pending still hits
  logic [3:0][15:0] a_match;

  for (genvar cache = 0; cache < 4; cache++) begin : g_compare
    localparam bit ODD = cache % 2 == 1;
    logic [8:0] column;

    assign column = ODD ? a_step.column_odd : a_step.column_even;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      assign a_match[cache][slot] = tag_valid[cache][slot] && tag_column[cache][slot] == column
                                    && tag_row[cache][slot] == a_step.row;
    end
  end

  // Stage B: hit, victim and allocation
  step_t b_step;
  logic b_valid;
  logic [3:0] b_active;
  logic [3:0] b_hit;
  logic [3:0] b_stale;
  logic [3:0][15:0] b_match;
  logic [3:0][15:0] accumulator;
  logic [3:0][15:0] victim;
  logic [3:0][3:0] victim_slot;
  logic [3:0][3:0] last_victim;
  logic [3:0][8:0] column;
  logic [3:0] a_active;
  logic [3:0] hit;
  logic [3:0] miss;
  logic [3:0] victim_found;
  logic [3:0] allocate;
  logic [3:0][15:0] allocated;
  logic [3:0] stale;

  assign pinned = list_pinned | accumulator | complete_mask;

  for (genvar cache = 0; cache < 4; cache++) begin : g_cache
    localparam bit ODD = cache % 2 == 1;
    localparam bit FRAME_B = cache >= 2;
    logic [15:0] free;
    logic [15:0] after_last;

    assign column[cache] = ODD ? b_step.column_odd : b_step.column_even;
    assign a_active[cache] = a_valid && a_step.frame == FRAME_B && (ODD ? a_present_odd : a_present_even);

    // Stage A compares against the tags before this cycle's allocation. Consecutive
    // steps never share a key (rows differ within an item, frames alternate between
    // items), and tags are unique, so the allocation can only take a match away.
    assign hit[cache] = b_hit[cache] && !b_stale[cache];
    assign miss[cache] = b_active[cache] && !hit[cache];
    assign stale[cache] = allocate[cache] && (a_match[cache] & victim[cache]) != '0;

    // Victim: first unpinned slot after the last victim, wrapping
    assign free = ~pinned[cache];
    assign after_last = 16'hFFFE << last_victim[cache];
    assign victim[cache] = first_free(free, after_last);
    assign victim_slot[cache] = slot_index(victim[cache]);
    assign victim_found[cache] = free != '0;
    assign allocated[cache] = allocate[cache] ? victim[cache] : '0;
  end

  // Step when every miss has a victim and the queues have room
  logic miss_even;
  logic miss_odd;
  logic queues_ready;
  logic go;
  logic last_retire;
  logic [3:0][15:0] new_bits;
  logic [3:0][15:0] accumulator_next;

  // Only the caches of the step's frame are active
  assign miss_even = miss[0] || miss[2];
  assign miss_odd = miss[1] || miss[3];
  assign queues_ready = (miss_even && miss_odd) ? room_two : ((miss_even || miss_odd) ? room_one : 1'b1);
  assign go = b_valid && (miss & ~victim_found) == '0 && queues_ready;
  assign b_load = !b_valid || go;
  assign last_retire = go && b_step.last && b_step.final_row;

  always_comb begin
    for (int cache = 0; cache < 4; cache++) begin
      allocate[cache] = go && miss[cache];
      if (go && b_active[cache]) begin
        new_bits[cache] = hit[cache] ? b_match[cache] : victim[cache];
      end else begin
        new_bits[cache] = '0;
      end
    end
  end

  assign accumulator_next = accumulator | new_bits;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      b_valid <= 1'b0;
      b_active <= '0;
    end else if (b_load) begin
      b_valid <= a_valid;
      b_active <= a_active;
    end
  end

  // Registered match, kept while the step is held
  logic b_clock;

  occ_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (b_load),
    .scan_en   (scan_en),
    .gated_clk (b_clock)
  );

  always_ff @(posedge b_clock) begin
    b_step <= a_step;
    b_match <= a_match;
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      for (int cache = 0; cache < 4; cache++) begin
        b_hit[cache] <= a_match[cache] != '0;
      end
      b_stale <= stale;
    end else begin
      b_hit <= hit;
      b_stale <= '0;
    end
  end

  // Slots of the block under lookup; handed to the list a cycle after its last step
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      accumulator <= '0;
      complete_mask <= '0;
      complete_valid <= 1'b0;
    end else begin
      accumulator <= last_retire ? '0 : accumulator_next;
      complete_mask <= last_retire ? accumulator_next : '0;
      complete_valid <= last_retire;
    end
  end

  // Tag state
  logic [63:0] fill_slot;

  assign fill_slot = fill_done ? 64'd1 << {fill_done_cache, fill_done_slot} : '0;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      tag_valid <= '0;
      filled <= '0;
      last_victim <= {4{4'd15}};
    end else begin
      tag_valid <= tag_valid | allocated;
      filled <= (filled & ~allocated) | fill_slot;
      for (int cache = 0; cache < 4; cache++) begin
        if (allocate[cache]) begin
          last_victim[cache] <= victim_slot[cache];
        end
      end
    end
  end

  // Tag fields, one gated clock per slot
  for (genvar cache = 0; cache < 4; cache++) begin : g_tag
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic tag_clock;
      logic [8:0] stored_column;
      logic [9:0] stored_row;

      occ_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (allocated[cache][slot]),
        .scan_en   (scan_en),
        .gated_clk (tag_clock)
      );

      always_ff @(posedge tag_clock) begin
        stored_column <= column[cache];
        stored_row <= b_step.row;
      end

      assign tag_column[cache][slot] = stored_column;
      assign tag_row[cache][slot] = stored_row;
    end
  end

  // Request pushes
  logic first_odd;

  assign first_odd = !miss_even;
  assign push_first = go && (miss_even || miss_odd);
  assign push_second = go && miss_even && miss_odd;
  assign push_frame = b_step.frame;
  assign push_row = b_step.row;
  assign first_cache = {b_step.frame, first_odd};
  assign first_slot = victim_slot[first_cache];
  assign first_tile_column = first_odd ? {b_step.column_odd, 1'b1} : {b_step.column_even, 1'b0};
  assign second_slot = victim_slot[{b_step.frame, 1'b1}];
  assign second_tile_column = {b_step.column_odd, 1'b1};

  // Victim and step order checks
  always_ff @(posedge clk) begin
    if (!reset && !clear) begin
      for (int cache = 0; cache < 4; cache++) begin
        if (allocate[cache]) begin
          assert ((victim[cache] & pinned[cache]) == '0);
          assert (victim[cache] != '0);
        end
      end
      if (go && a_valid && a_step.frame == b_step.frame) begin
        assert (a_step.row != b_step.row);
      end
    end
  end

endmodule
