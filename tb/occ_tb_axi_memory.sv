// AXI4 read memory model with protocol checks

module occ_tb_axi_memory
  import occ_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Outstanding bursts in acceptance order
  localparam int MOST_BURSTS = 64;

  longint unsigned burst_address[MOST_BURSTS];
  int burst_id[MOST_BURSTS];
  int burst_beats[MOST_BURSTS];
  int burst_next[MOST_BURSTS];
  longint burst_first_cycle[MOST_BURSTS];
  int burst_count = 0;

  longint cycle = 0;
  int reset_high_cycles = 0;
  bit address_waiting = 0;
  logic [1:0] waiting_id = '0;
  logic [39:0] waiting_address = '0;
  logic [7:0] waiting_length = '0;
  bit accepted_vector_beat = 0;
  int presented_burst = -1;
  int last_served_id = 1;
  int head[2] = '{-1, -1};
  int chosen = -1;
  longint unsigned word_key;
  bit single_error = 0;

  // One error response, on the next beat taken at a clk edge of this cycle parity, then none (-1)
  int single_error_parity = -1;

  initial begin
    arready = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rvalid = 1'b0;
  end

  // Remove a finished burst, keeping order
  function automatic void remove_burst(int index);
    for (int k = index; k < burst_count - 1; k++) begin
      burst_address[k] = burst_address[k+1];
      burst_id[k] = burst_id[k+1];
      burst_beats[k] = burst_beats[k+1];
      burst_next[k] = burst_next[k+1];
      burst_first_cycle[k] = burst_first_cycle[k+1];
    end
    burst_count--;
  endfunction

  // Bursts still to come in the vector row of a burst, 0 outside the pyramid
  function automatic int bursts_after(longint unsigned address, int beats);
    longint unsigned row_start;
    int row_beats;
    int left;
    for (int level = 0; level < 3; level++) begin
      if (address >= vector_base[level] &&
          address < vector_base[level] + vector_pitch[level] * longint'(scene.level_height[level])) begin
        row_start = vector_base[level] + (address - vector_base[level]) / vector_pitch[level] * vector_pitch[level];
        row_beats = (scene.level_width[level] + 3) / 4;
        left = row_beats - int'((address - row_start) / 32) - beats;
        return (left > 0) ? (left + 15) / 16 : 0;
      end
    end
    return 0;
  endfunction

  // Tile bursts that come between two bursts of one vector row, which waits all along
  function automatic void track_row_wait();
    int after;
    if (arid[0]) begin
      if (vector_row_open) begin
        row_tile_bursts++;
        tiles_inside_rows++;
        if (row_tile_bursts > most_row_tile_bursts) begin
          most_row_tile_bursts = row_tile_bursts;
        end
        if (row_tile_bursts == 17) begin
          report_error("vector burst waited for more than 16 tile bursts");
        end
      end
    end else begin
      after = bursts_after(longint'(araddr), int'(arlen) + 1);
      vector_row_open = after > 0;
      row_tile_bursts = 0;

      // Hold AR once a row with two more bursts is under way
      if (memory_hold_armed && after >= 2 && tile_bursts >= memory_hold_after_tiles) begin
        memory_hold_armed = 0;
        memory_ar_hold = 1;
      end
    end
    if (ar_order.size() < 64) begin
      ar_order.push_back(int'(arid[0]));
    end
  endfunction

  // Address checks of one accepted burst
  function automatic void check_address();
    longint unsigned end_address;
    if (arid > 2'd1) begin
      report_error($sformatf("ARID %0d is neither 0 nor 1", arid));
    end
    if (arid == 2'd0 && arlen > 8'd15) begin
      report_error($sformatf("vector burst with ARLEN %0d", arlen));
    end
    if (arid == 2'd1 && arlen != 8'd7) begin
      report_error($sformatf("tile burst with ARLEN %0d", arlen));
    end
    if (araddr[4:0] != 5'd0) begin
      report_error($sformatf("ARADDR 0x%010h is not 32-byte aligned", araddr));
    end
    end_address = longint'(araddr) + 32 * (longint'(arlen) + 1) - 1;
    if ((end_address >> 12) != (longint'(araddr) >> 12)) begin
      report_error($sformatf("burst at 0x%010h of %0d beats crosses 4 KB", araddr, arlen + 1));
    end
    if (arid == 2'd1 && araddr[7:0] != 8'd0) begin
      report_error($sformatf("tile burst at 0x%010h is not at a tile start", araddr));
    end
    if (burst_count >= 32) begin
      report_error("more than 32 bursts outstanding");
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin

      // Interconnect port reset with the core
      burst_count = 0;
      presented_burst = -1;
      vector_row_open = 0;
      address_waiting = 0;
      accepted_vector_beat = 0;
      reset_high_cycles = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      reset_high_cycles++;

      // Address held until accepted
      if (address_waiting) begin
        if (!arvalid) begin
          report_error("ARVALID fell before ARREADY");
        end else if (arid != waiting_id || araddr != waiting_address || arlen != waiting_length) begin
          report_error("AR payload changed while waiting for ARREADY");
        end
      end
      address_waiting = arvalid && !arready;
      waiting_id = arid;
      waiting_address = araddr;
      waiting_length = arlen;

      // Accept an address
      if (arvalid && arready) begin
        check_address();
        track_row_wait();
        if (burst_count < MOST_BURSTS) begin
          burst_address[burst_count] = longint'(araddr);
          burst_id[burst_count] = int'(arid[0]);
          burst_beats[burst_count] = int'(arlen) + 1;
          burst_next[burst_count] = 0;
          burst_first_cycle[burst_count] = cycle + memory_latency;
          burst_count++;
        end
        if (burst_count > most_outstanding) begin
          most_outstanding = burst_count;
        end
        if (arid[0]) begin
          tile_bursts++;
        end else begin
          vector_bursts++;
        end
      end

      // Read ready drops only after an accepted vector beat
      if (reset_high_cycles > 6) begin
        if (rready != !accepted_vector_beat) begin
          report_error($sformatf("RREADY is %0d in a cycle %s an accepted ID 0 beat", rready,
                                 accepted_vector_beat ? "after" : "not after"));
        end
        if (!rready) begin
          rready_low_cycles++;
        end
      end
      accepted_vector_beat = rvalid && rready && !rid[0];

      // Retire an accepted beat
      if (rvalid && rready) begin
        if (rid[0]) begin
          tile_beats++;
        end else begin
          vector_beats++;
        end
        burst_next[presented_burst]++;
        if (burst_next[presented_burst] == burst_beats[presented_burst]) begin
          remove_burst(presented_burst);
        end
        presented_burst = -1;
      end

      // Present the next beat unless one is waiting
      if (!(rvalid && !rready)) begin
        head[0] = -1;
        head[1] = -1;
        for (int k = burst_count - 1; k >= 0; k--) begin
          head[burst_id[k]] = k;
        end
        chosen = -1;
        for (int id = 0; id < 2; id++) begin
          if (head[id] >= 0) begin
            if (burst_first_cycle[head[id]] + burst_next[head[id]] > cycle + 1) begin
              head[id] = -1;
            end
          end
        end
        if (head[0] >= 0 && head[1] >= 0) begin
          if (memory_random_interleave) begin
            chosen = random_percent(STREAM_MEMORY, 50) ? head[1] : head[0];
          end else begin
            chosen = (last_served_id == 0) ? head[1] : head[0];
          end
        end else if (head[0] >= 0) begin
          chosen = head[0];
        end else if (head[1] >= 0) begin
          chosen = head[1];
        end
        if (chosen >= 0 && random_percent(STREAM_MEMORY, memory_gap_percent)) begin
          chosen = -1;
        end
        if (chosen >= 0) begin
          if (burst_id[chosen] != last_served_id) begin
            interleaved_switches++;
          end
          last_served_id = burst_id[chosen];
          presented_burst = chosen;
          word_key = (burst_address[chosen] >> 5) + longint'(burst_next[chosen]);
          if (memory_words.exists(word_key)) begin
            rdata <= memory_words[word_key];
          end else begin
            report_error($sformatf("read of unmapped address 0x%010h", word_key << 5));
            rdata <= {8{32'hdead_beef}};
          end
          rid <= {memory_rid_upper_random ? random_percent(STREAM_MEMORY, 50) : 1'b0, 1'(burst_id[chosen])};
          rlast <= burst_next[chosen] == burst_beats[chosen] - 1;

          // A beat presented now is taken at the next edge, or one later after a taken vector beat
          single_error = single_error_parity >= 0 &&
                         (cycle + (accepted_vector_beat ? 2 : 1)) % 2 == longint'(single_error_parity);
          if (single_error) begin
            single_error_parity = -1;
          end
          if (random_percent(STREAM_MEMORY, memory_error_percent) || single_error) begin
            rresp <= 2'b10;
            error_beats++;
          end else begin
            rresp <= 2'b00;
          end
          rvalid <= 1'b1;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      // Address ready, optionally withheld, held low or given once in memory_ar_pace cycles
      if (memory_ar_hold || (memory_ar_pace > 0 && cycle % memory_ar_pace != 0)) begin
        arready <= 1'b0;
      end else begin
        arready <= !random_percent(STREAM_MEMORY, memory_arready_low_percent);
      end
    end
  end

endmodule
