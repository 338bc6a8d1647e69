// Vector row fetch and row buffer fill

module occ_vector_fill
  import occ_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            frame_start,

  // Row addresses in 512-byte units
  input  logic [2:0][30:0] row_base,
  input  logic [2:0][14:0] row_pitch,

  // Row fetch commands
  input  logic            fetch_valid,
  output logic            fetch_ready,
  input  logic [1:0]      fetch_level,
  input  logic [9:0]      fetch_row,
  input  logic [1:0]      fetch_buffer,
  input  logic [9:0]      fetch_width,

  // Burst requests
  output logic            vector_request_valid,
  input  logic            vector_request_ready,
  output logic [39:0]     vector_request_address,
  output logic [3:0]      vector_request_length,

  // Returning beats
  input  logic            vector_beat_valid,
  input  logic [255:0]    vector_beat_data,
  output logic            vector_burst_done,

  // Row buffer writes
  output logic [3:0]      row_write_enable,
  output logic [7:0]      row_write_address,
  output logic [127:0]    row_write_data,
  output logic [3:0]      row_complete
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_MULTIPLY,
    FILL_OFFSET,
    FILL_ISSUE
  } fill_state_t;

  localparam int ROWS_IN_FLIGHT = 4;
  localparam logic [7:0] BURST_BEATS = 8'd16;

  fill_state_t fill_state;
  logic [1:0] work_level;
  logic [9:0] multiplier;
  logic [3:0] step_count;
  logic [24:0] row_offset;
  logic [30:0] work_address;
  logic [7:0] beats_left;
  logic [7:0] fetch_beats;
  logic burst_last;
  logic burst_issue;
  logic command_accept;

  logic [1:0] entry_buffer [ROWS_IN_FLIGHT];
  logic [6:0] entry_last_beat [ROWS_IN_FLIGHT];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  logic [1:0] head_buffer;
  logic [6:0] beat_index;
  logic head_final_beat;
  logic second_pending;
  logic second_last;
  logic [1:0] second_buffer;
  logic [7:0] second_address;
  logic [127:0] second_data;

  // Row command
  assign fetch_ready = fill_state == FILL_IDLE;
  assign command_accept = fetch_valid && fetch_ready && !frame_start;
  assign fetch_beats = 8'((11'(fetch_width) + 11'd3) >> 2);

  // Burst request
  assign burst_last = beats_left <= BURST_BEATS;
  assign vector_request_valid = fill_state == FILL_ISSUE;
  assign vector_request_address = {work_address, 9'd0};
  assign vector_request_length = burst_last ? 4'(beats_left - 8'd1) : 4'd15;
  assign burst_issue = vector_request_valid && vector_request_ready;

  // Row address, then bursts
  // The row offset y * pitch is formed by shift and add over ten cycles, which the memory latency hides.
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (command_accept) begin
            fill_state <= FILL_MULTIPLY;
          end
        end
        FILL_MULTIPLY: begin
          if (step_count == 4'd0) begin
            fill_state <= FILL_OFFSET;
          end
        end
        FILL_OFFSET: begin
          fill_state <= FILL_ISSUE;
        end
        FILL_ISSUE: begin
          if (burst_issue && burst_last) begin
            fill_state <= FILL_IDLE;
          end
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (fill_state)
      FILL_IDLE: begin
        work_level <= fetch_level;
        multiplier <= fetch_row;
        beats_left <= fetch_beats;
        step_count <= 4'd9;
        row_offset <= '0;
      end
      FILL_MULTIPLY: begin
        multiplier <= {multiplier[8:0], 1'b0};
        step_count <= step_count - 4'd1;
        if (multiplier[9]) begin
          row_offset <= {row_offset[23:0], 1'b0} + 25'(row_pitch[work_level]);
        end else begin
          row_offset <= {row_offset[23:0], 1'b0};
        end
      end
      FILL_OFFSET: begin
        work_address <= row_base[work_level] + 31'(row_offset);
      end
      FILL_ISSUE: begin
        if (burst_issue) begin
          work_address <= work_address + 31'd1;
          beats_left <= beats_left - BURST_BEATS;
        end
      end
      default: begin
      end
    endcase
  end

  // Rows in flight in issue order
  // Each buffer has at most one fill in flight, so four entries suffice.
  always_ff @(posedge clk) begin
    if (command_accept) begin
      entry_buffer[write_pointer] <= fetch_buffer;
      entry_last_beat[write_pointer] <= 7'(fetch_beats - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (command_accept) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  // Head row
  assign head_buffer = entry_buffer[read_pointer];
  assign head_final_beat = beat_index == entry_last_beat[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      beat_index <= '0;
    end else if (vector_beat_valid) begin
      if (head_final_beat) begin
        read_pointer <= read_pointer + 2'd1;
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 7'd1;
      end
    end
  end

  // Hold the second word of a beat
  // The second word is written in the cycle after the first. rready was low in the first word's cycle, so
  // no beat leaves the beat stage with it and these registers can load every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= vector_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_buffer <= head_buffer;
    second_address <= {beat_index, 1'b1};
    second_data <= vector_beat_data[255:128];
    second_last <= head_final_beat;
  end

  // Write the first word from the beat stage
  always_comb begin
    row_write_enable = '0;
    if (second_pending) begin
      row_write_enable[second_buffer] = 1'b1;
    end else if (vector_beat_valid) begin
      row_write_enable[head_buffer] = 1'b1;
    end
  end

  assign row_write_address = second_pending ? second_address : {beat_index, 1'b0};
  assign row_write_data = second_pending ? second_data : vector_beat_data[127:0];

  // Completion pulses
  // Bursts start every 16 beats of a row, so a burst ends at beat 15 of each 16 or at the row's last beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      vector_burst_done <= 1'b0;
      row_complete <= '0;
    end else begin
      vector_burst_done <= vector_beat_valid && (beat_index[3:0] == 4'd15 || head_final_beat);
      row_complete <= '0;
      if (second_pending && second_last) begin
        row_complete[second_buffer] <= 1'b1;
      end
    end
  end

endmodule
