// Band work list

module occ_work_list
  import occ_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             scan_en,

  // Insert from the band marker
  input  logic             insert_valid,
  output logic             insert_ready,
  input  band_block_t      insert_block,
  output logic             list_almost_full,
  output logic             list_empty,

  // Block under lookup
  output logic             lookup_valid,
  output band_block_t      lookup_block,
  input  logic             lookup_taken,

  // Finished lookup, in list order
  input  logic             complete_valid,
  input  logic [3:0][15:0] complete_mask,

  // Pop to the refiner
  input  logic [3:0][15:0] filled,
  input  logic             stall_fetch,
  output logic             pop_valid,
  input  logic             pop_ready,
  output band_block_t      pop_block,
  input  logic             refine_release,
  output logic             tile_miss_next,

  // Slots held by listed blocks and the refiner
  output logic [3:0][15:0] list_pinned
);

  // Pointers carry a wrap bit
  logic [5:0] write_pointer;
  logic [5:0] head_pointer;
  logic [5:0] lookup_pointer;
  logic [4:0] complete_pointer;
  logic [5:0] count;
  logic [5:0] count_next;
  logic insert_fire;
  logic pop_fire;

  assign count = write_pointer - head_pointer;
  assign insert_ready = !reset && count != 6'd32;
  assign insert_fire = insert_valid && insert_ready;
  assign pop_fire = pop_valid && pop_ready;
  assign count_next = count + 6'(insert_fire) - 6'(pop_fire);
  assign list_empty = count == 6'd0;

  // Entry banks, each on its own gated clock
  band_block_t block_bank [LIST_ENTRIES];
  logic [3:0][15:0] mask_bank [LIST_ENTRIES];

  for (genvar entry = 0; entry < LIST_ENTRIES; entry++) begin : g_entry
    logic block_clock;
    logic mask_clock;
    band_block_t block;
    logic [3:0][15:0] mask;

    occ_clock_gate u_block_gate (
      .clk       (clk),
      .enable    (insert_fire && write_pointer[4:0] == 5'(entry)),
      .scan_en   (scan_en),
      .gated_clk (block_clock)
    );

    occ_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (complete_valid && complete_pointer == 5'(entry)),
      .scan_en   (scan_en),
      .gated_clk (mask_clock)
    );

    always_ff @(posedge block_clock) begin
      block <= insert_block;
    end

    always_ff @(posedge mask_clock) begin
      mask <= complete_mask;
    end

    assign block_bank[entry] = block;
    assign mask_bank[entry] = mask;
  end

  // Shared read port, chosen a cycle ahead: the head first, else the next block to look up
  logic head_block_valid;
  logic head_block_valid_next;
  logic head_mask_valid;
  logic head_read;
  logic head_read_next;
  logic lookup_read;
  logic lookup_load;
  logic [5:0] write_next;
  logic [5:0] head_next;
  logic [5:0] lookup_next;
  logic [4:0] read_index_next;
  logic [LIST_ENTRIES-1:0] read_select;
  logic [LIST_ENTRIES-1:0] done;
  band_block_t read_block;
  logic [3:0][15:0] read_mask;

  assign write_next = write_pointer + 6'(insert_fire);
  assign head_next = head_pointer + 6'(pop_fire);
  assign lookup_next = lookup_pointer + 6'(lookup_load);
  assign head_block_valid_next = !pop_fire && (head_read || head_block_valid);
  assign head_read_next = !head_block_valid_next && write_next != head_next;
  assign read_index_next = head_read_next ? head_next[4:0] : lookup_next[4:0];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head_read <= 1'b0;
      lookup_read <= 1'b0;
    end else begin
      head_read <= head_read_next;
      lookup_read <= lookup_next != write_next && (!head_read_next || lookup_next == head_next);
    end
  end

  // Registered one-hot select; the flags above say whether the read is used
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
      read_select[entry] <= read_index_next == 5'(entry);
    end
  end

  // One-hot AND-OR read, cheaper than a mux tree at this width
  always_comb begin
    read_block = '0;
    read_mask = '0;
    for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
      if (read_select[entry]) begin
        read_block = read_block | block_bank[entry];
        read_mask = read_mask | mask_bank[entry];
      end
    end
  end

  // Block under lookup
  logic lookup_clock;

  assign lookup_load = lookup_read && (!lookup_valid || lookup_taken);

  occ_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_load),
    .scan_en   (scan_en),
    .gated_clk (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_block <= read_block;
  end

  // Pointers and lookup state
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      write_pointer <= '0;
      head_pointer <= '0;
      lookup_pointer <= '0;
      complete_pointer <= '0;
      lookup_valid <= 1'b0;
      list_almost_full <= 1'b0;
      done <= '0;
    end else begin
      write_pointer <= write_next;
      head_pointer <= head_next;
      lookup_pointer <= lookup_next;
      complete_pointer <= complete_pointer + 5'(complete_valid);
      if (lookup_load) begin
        lookup_valid <= 1'b1;
      end else if (lookup_taken) begin
        lookup_valid <= 1'b0;
      end
      list_almost_full <= count_next >= 6'(LIST_ENTRIES - 4);
      for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
        if (complete_valid && complete_pointer == 5'(entry)) begin
          done[entry] <= 1'b1;
        end else if (pop_fire && head_pointer[4:0] == 5'(entry)) begin
          done[entry] <= 1'b0;
        end
      end
    end
  end

  // Head block and mask; a mask finished for the head bypasses the bank
  logic [4:0] head_after_pop;
  logic mask_bypass;
  logic mask_read;
  logic [3:0][15:0] head_mask;
  logic head_ready;

  assign head_after_pop = head_pointer[4:0] + 5'(pop_fire);
  assign mask_bypass = complete_valid && complete_pointer == head_after_pop;
  assign mask_read = head_read && (read_select & done) != '0;

  logic head_block_clock;
  logic head_mask_clock;

  occ_clock_gate u_head_block_gate (
    .clk       (clk),
    .enable    (head_read),
    .scan_en   (scan_en),
    .gated_clk (head_block_clock)
  );

  occ_clock_gate u_head_mask_gate (
    .clk       (clk),
    .enable    (mask_bypass || mask_read),
    .scan_en   (scan_en),
    .gated_clk (head_mask_clock)
  );

  always_ff @(posedge head_block_clock) begin
    pop_block <= read_block;
  end

  always_ff @(posedge head_mask_clock) begin
    head_mask <= mask_bypass ? complete_mask : read_mask;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head_block_valid <= 1'b0;
      head_mask_valid <= 1'b0;
    end else begin
      head_block_valid <= head_block_valid_next;
      if (pop_fire) begin
        head_mask_valid <= mask_bypass;
      end else if (mask_bypass || mask_read) begin
        head_mask_valid <= 1'b1;
      end
    end
  end

  // Head readiness, registered: lookup done and every slot filled. A head's slots
  // are pinned, so its filled bits only rise and the register is at most a cycle late.
  // A mask read from the bank is checked the cycle after it arrives.
  logic bypass_filled;
  logic head_filled;

  assign bypass_filled = (complete_mask & ~filled) == '0;
  assign head_filled = (head_mask & ~filled) == '0;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head_ready <= 1'b0;
    end else if (mask_bypass) begin
      head_ready <= head_block_valid_next && bypass_filled;
    end else begin
      head_ready <= head_block_valid_next && head_mask_valid && !mask_read && head_filled;
    end
  end

  assign pop_valid = head_ready && !stall_fetch;
  assign tile_miss_next = pop_ready && !list_empty && !head_ready;

  // Refiner keeps its block's slots until release
  logic [3:0][15:0] refiner_mask;
  logic refiner_holding;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      refiner_mask <= '0;
      refiner_holding <= 1'b0;
    end else if (pop_fire) begin
      refiner_mask <= head_mask;
      refiner_holding <= 1'b1;
    end else if (refine_release) begin
      refiner_mask <= '0;
      refiner_holding <= 1'b0;
    end
  end

  // Pins of every looked-up entry, registered. The finished mask is added the
  // cycle before its entry is marked done, so no slot is unpinned in between;
  // a released slot stays pinned one cycle longer.
  logic [3:0][15:0] entry_pins;

  always_comb begin
    entry_pins = refiner_mask | complete_mask;
    for (int entry = 0; entry < LIST_ENTRIES; entry++) begin
      if (done[entry]) begin
        entry_pins = entry_pins | mask_bank[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      list_pinned <= '0;
    end else begin
      list_pinned <= entry_pins;
    end
  end

  // Pop and release order
  always_ff @(posedge clk) begin
    if (!reset && !clear) begin
      if (pop_fire) begin
        assert ((head_mask & ~filled) == '0);
        assert (!refiner_holding || refine_release);
      end
    end
  end

endmodule
