// Label stream checker and ready source

module occ_tb_label_checker
  import occ_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lbl_data,
  input  logic        lbl_last,
  input  logic        lbl_valid,
  output logic        lbl_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  int reset_low_cycles = 0;
  bit waiting = 0;
  logic [31:0] waiting_data = '0;
  logic waiting_last = 1'b0;

  initial begin
    lbl_ready = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end

    // Stream idle in core reset
    if (reset_low_cycles > 5 && lbl_valid) begin
      report_error("LBL_VALID high during core reset");
    end

    // Word and last held while not ready
    if (waiting && rst_n) begin
      if (!lbl_valid) begin
        report_error("LBL_VALID fell before LBL_READY");
      end else if (lbl_data != waiting_data || lbl_last != waiting_last) begin
        report_error("label word changed while waiting for LBL_READY");
      end
    end
    waiting = lbl_valid && !lbl_ready && rst_n;
    waiting_data = lbl_data;
    waiting_last = lbl_last;
    if (waiting) begin
      label_hold_cycles++;
    end

    // Compare a transferred word. Words that leave during a core reset belong to an abandoned frame.
    if (lbl_valid && lbl_ready && rst_n) begin
      if (!label_armed || label_index >= expected_count) begin
        report_error($sformatf("unexpected label word 0x%08h", lbl_data));
      end else begin
        if (lbl_data != expected_words[label_index]) begin
          report_error($sformatf("label word %0d (row %0d) is 0x%08h, model 0x%08h", label_index,
                                 label_index / ((scene.level_width[0] + 15) / 16), lbl_data,
                                 expected_words[label_index]));
        end
        if (lbl_last != (label_index == expected_count - 1)) begin
          report_error($sformatf("LBL_LAST is %0d on word %0d of %0d", lbl_last, label_index, expected_count));
        end
        label_index++;
        if (label_index == expected_count) begin
          label_done = 1;
          last_label_time = $realtime;
        end
      end
    end

    // Runs of low ready, a few cycles each, begun while a word is offered
    if (label_ready_burst_left == 0 && label_ready_burst_percent > 0 && lbl_valid) begin
      if (random_percent(STREAM_LABEL, label_ready_burst_percent)) begin
        label_ready_burst_left = random_range(STREAM_LABEL, 2, label_ready_burst_longest);
      end
    end

    // Ready pattern, the last word of a frame kept waiting until released
    if (label_ready_force_low || random_percent(STREAM_LABEL, label_ready_low_percent) || label_ready_burst_left > 0 ||
        (label_hold_last && !label_release_last && label_armed && label_index == expected_count - 1)) begin
      lbl_ready <= 1'b0;
      label_ready_low_cycles++;
    end else begin
      lbl_ready <= 1'b1;
    end
    if (label_ready_burst_left > 0) begin
      label_ready_burst_left--;
    end
  end

endmodule
