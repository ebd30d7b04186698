// Event engine of the core clock, from the interpolated window to the hit record and the reference update.
module ctu_engine
  import ctu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  output logic        win_ready,
  input  logic        win_start,
  input  logic [2:0]  win_ch,
  input  logic        win_bank,
  input  logic [15:0] win_coarse,
  input  logic [1:0]  win_offset,
  input  logic        win_pileup,
  input  logic        pts_valid,
  input  logic [47:0] pts_data,
  input  logic [52:0] cfg0,
  input  logic [52:0] cfg1,
  output logic        done_valid,
  output logic [2:0]  done_ch,
  output logic        done_bank,
  output logic [7:0]  fold_pulse,
  output logic        hit_pulse,
  input  logic        ref_req,
  input  logic        ref_write,
  input  logic [7:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  output logic        ref_done,
  output logic [31:0] ref_rdata,
  output logic        refram_wen,
  output logic [6:0]  refram_waddr,
  output logic [63:0] refram_wdata,
  output logic [63:0] refram_wmask,
  output logic        refram_ren,
  output logic [6:0]  refram_raddr,
  input  logic [63:0] refram_rdata,
  output logic        hitram_wen,
  output logic [5:0]  hitram_waddr,
  output logic [63:0] hitram_wdata,
  output logic        hitram_ren,
  output logic [5:0]  hitram_raddr,
  input  logic [63:0] hitram_rdata,
  output logic [63:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready
);

  // Two slots carry an event from its window start to the end of its
  // correlation. The slot indexes both the window buffer and the reference
  // store. Later stages take what they need into their own registers.

  // SLOT CONTEXT

  logic        assign_slot;
  logic [1:0]  slot_used;
  logic [2:0]  slot_ch [2];
  logic [1:0]  slot_bank;
  logic [1:0]  slot_pileup;
  // Each slot of these loads behind a gate of its own, which the linter
  // reports as several drivers. The arrays are packed, so that they stay
  // registers and not memories with a write port a slot.
  // verilator lint_off MULTIDRIVEN
  logic [1:0][15:0] slot_coarse;
  logic [1:0][1:0]  slot_offset;
  logic [1:0][15:0] slot_gain;
  // verilator lint_on MULTIDRIVEN
  logic [1:0]  slot_gain_done;
  logic        window_done;
  logic        run_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_slot <= 1'b0;
      slot_used <= '0;
      slot_bank <= '0;
      slot_pileup <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_ch[s] <= '0;
      end
    end else begin
      if (win_start) begin
        assign_slot <= !assign_slot;
        slot_ch[assign_slot] <= win_ch;
        slot_bank[assign_slot] <= win_bank;
        slot_pileup[assign_slot] <= win_pileup;
      end
      for (int s = 0; s < 2; s++) begin
        if (win_start && assign_slot == 1'(s)) begin
          slot_used[s] <= 1'b1;
        end else if (window_done && run_slot == 1'(s)) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  // The time fields of a slot carry no reset, and neither does its gain below.
  // Both are loaded for its event before window_done reads them.
  for (genvar s = 0; s < 2; s++) begin : g_slot_time
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (win_start && assign_slot == 1'(s)),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      slot_coarse[s] <= win_coarse;
      slot_offset[s] <= win_offset;
    end
  end

  // WINDOW BUFFER

  logic [1:0]   slot_complete;
  logic [1:0]   slot_measured;
  logic [23:0]  slot_amplitude;
  logic [479:0] view_points;
  logic [5:0]   view_anchor;

  ctu_point_buffer u_points (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .start         (win_start),
    .beat_valid    (pts_valid),
    .beat_data     (pts_data),
    .release_valid (window_done),
    .release_slot  (run_slot),
    .view_slot     (run_slot),
    .complete      (slot_complete),
    .measured      (slot_measured),
    .amplitude     (slot_amplitude),
    .view_points   (view_points),
    .view_anchor   (view_anchor)
  );

  // CREDITS

  // Every event that has started holds a place in the hit FIFO until its
  // record is written, so a granted window never finds the FIFO full.
  logic [2:0] event_count;
  logic [6:0] fifo_count;
  logic       record_valid;
  logic [7:0] fifo_need;

  assign fifo_need = 8'(fifo_count) + 8'(event_count) + 8'd1;
  assign win_ready = !slot_used[assign_slot] && fifo_need <= 8'd64;
  assign hit_pulse = record_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 3'(win_start) - 3'(record_valid);
    end
  end

  // CORRELATION START

  logic next_slot;
  logic corr_ready;
  logic corr_start;

  assign corr_start = corr_ready && slot_complete[next_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      run_slot <= 1'b0;
    end else if (corr_start) begin
      next_slot <= !next_slot;
      run_slot <= next_slot;
    end
  end

  // GAIN

  logic        gain_slot;
  logic        gain_busy;
  logic        gain_done;
  logic        gain_go;
  logic        gain_saturate;
  logic [15:0] gain_quotient;
  logic [10:0] gain_target;
  logic signed [11:0] gain_amp;
  logic        gain_clk;
  logic        gain_run;

  assign gain_target = slot_bank[gain_slot] ? cfg1[CFG_TARGET_LSB +: 11] : cfg0[CFG_TARGET_LSB +: 11];
  assign gain_amp = $signed(slot_amplitude[12*gain_slot +: 12]);
  assign gain_go = !gain_run && slot_used[gain_slot] && slot_measured[gain_slot] && !slot_gain_done[gain_slot];

  // target >= 16 * A covers A <= 0 as well, so the divider never sees a zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_slot <= 1'b0;
      gain_run <= 1'b0;
      gain_saturate <= 1'b0;
      slot_gain_done <= '0;
    end else begin
      if (gain_go) begin
        gain_run <= 1'b1;
        gain_saturate <= $signed({5'b00000, gain_target}) >= $signed({gain_amp, 4'd0});
      end else if (gain_done) begin
        gain_run <= 1'b0;
        gain_slot <= !gain_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (win_start && assign_slot == 1'(s)) begin
          slot_gain_done[s] <= 1'b0;
        end else if (gain_done && gain_slot == 1'(s)) begin
          slot_gain_done[s] <= 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot_gain
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (!gain_go && gain_done && gain_slot == 1'(s)),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      slot_gain[s] <= gain_saturate ? 16'hFFFF : gain_quotient;
    end
  end

  ctu_clock_gate u_gain_gate (
    .clk     (clk),
    .en      (gain_go | gain_busy | gain_done),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gain_clk)
  );

  ctu_divider #(
    .DIVIDEND_W (23),
    .DIVISOR_W  (12),
    .STEPS      (16)
  ) u_gain (
    .clk      (gain_clk),
    .rst      (rst),
    .start    (gain_go),
    .dividend ({gain_target, 12'd0}),
    .divisor  (gain_amp > 12'sd0 ? gain_amp : 12'sd1),
    .busy     (gain_busy),
    .done     (gain_done),
    .quotient (gain_quotient)
  );

  // CORRELATOR

  logic [383:0] view_top;
  logic [4:0]   view_words;
  logic         peak_valid;
  logic [3:0]   peak_lag;
  logic [31:0]  peak_minus;
  logic [31:0]  peak_value;
  logic [31:0]  peak_plus;
  logic         finish_wait;

  ctu_correlator u_correlator (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .start       (corr_start),
    .ready       (corr_ready),
    .points      (view_points),
    .ref_top     (view_top),
    .ref_words   (view_words),
    .finish_wait (finish_wait),
    .window_done (window_done),
    .peak_valid  (peak_valid),
    .peak_lag    (peak_lag),
    .peak_minus  (peak_minus),
    .peak_value  (peak_value),
    .peak_plus   (peak_plus)
  );

  // EARLY CUTS

  // Everything but the edge flag is known when the window leaves the
  // correlator, so the update points are copied then and the window buffer
  // is free for the next event but one.
  logic               run_bank;
  logic [7:0]         run_learn;
  logic [5:0]         run_cf_pos;
  logic [11:0]        run_amp_min;
  logic [11:0]        run_amp_max;
  logic [3:0]         run_shift;
  logic signed [11:0] run_amp;
  logic signed [6:0]  run_offset;
  logic               run_accept;
  logic               run_cut;
  logic [2:0]         end_ch;
  logic               end_bank;
  logic [15:0]        end_coarse;
  logic [1:0]         end_offset;
  logic               end_pileup;
  logic [11:0]        end_amp;
  logic [15:0]        end_gain;
  logic [3:0]         end_update_offset;
  logic [3:0]         end_shift;
  logic               end_accept;
  logic               end_cut;

  assign run_bank = slot_bank[run_slot];
  assign run_learn = run_bank ? cfg1[CFG_LEARN_EN_LSB +: 8] : cfg0[CFG_LEARN_EN_LSB +: 8];
  assign run_cf_pos = run_bank ? cfg1[CFG_CF_POS_LSB +: 6] : cfg0[CFG_CF_POS_LSB +: 6];
  assign run_amp_min = run_bank ? cfg1[CFG_AMP_MIN_LSB +: 12] : cfg0[CFG_AMP_MIN_LSB +: 12];
  assign run_amp_max = run_bank ? cfg1[CFG_AMP_MAX_LSB +: 12] : cfg0[CFG_AMP_MAX_LSB +: 12];
  assign run_shift = run_bank ? cfg1[CFG_WSHIFT_LSB +: 4] : cfg0[CFG_WSHIFT_LSB +: 4];
  assign run_amp = $signed(slot_amplitude[12*run_slot +: 12]);
  assign run_offset = $signed({1'b0, view_anchor}) - $signed({1'b0, run_cf_pos});
  assign run_accept = run_amp > 12'sd0
                && $signed({1'b0, run_amp_min}) <= 13'(run_amp)
                && 13'(run_amp) <= $signed({1'b0, run_amp_max})
                && !slot_pileup[run_slot]
                && run_offset >= 7'sd0 && run_offset <= 7'sd8;
  assign run_cut = run_accept && run_learn[slot_ch[run_slot]];

  logic end_clk;
  logic end_data_clk;

  ctu_clock_gate u_end_gate (
    .clk     (clk),
    .en      (window_done),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (rst) begin
      end_ch <= '0;
      end_bank <= 1'b0;
      end_pileup <= 1'b0;
      end_update_offset <= '0;
      end_accept <= 1'b0;
      end_cut <= 1'b0;
    end else begin
      end_ch <= slot_ch[run_slot];
      end_bank <= run_bank;
      end_pileup <= slot_pileup[run_slot];
      end_update_offset <= run_offset[3:0];
      end_accept <= run_accept;
      end_cut <= run_cut;
    end
  end

  // The fit takes these at peak_valid and the write-back at update_go, both
  // after window_done, so they carry no reset. Their gate therefore stays
  // shut in reset.
  ctu_clock_gate u_end_data_gate (
    .clk     (clk),
    .en      (window_done),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (end_data_clk)
  );

  always_ff @(posedge end_data_clk) begin
    end_coarse <= slot_coarse[run_slot];
    end_offset <= slot_offset[run_slot];
    end_amp <= run_amp;
    end_gain <= slot_gain[run_slot];
    end_shift <= run_shift;
  end

  // PEAK DECISION

  logic edge_peak;
  logic accepted;
  logic folds;

  assign edge_peak = peak_lag == 4'd0 || peak_lag == 4'd8;
  assign accepted = end_accept && !edge_peak;
  assign folds = end_cut && !edge_peak;

  // REFERENCE

  logic update_busy;
  logic update_done;
  logic [2:0] update_done_channel;
  logic update_points_done;

  ctu_reference u_reference (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (test_en),
    .fetch_start         (win_start),
    .fetch_slot          (assign_slot),
    .fetch_channel       (win_ch),
    .view_slot           (run_slot),
    .view_top            (view_top),
    .view_words          (view_words),
    .hold_valid          (window_done && run_cut),
    .hold_slot           (run_slot),
    .hold_points         (view_points),
    .update_go           (peak_valid && folds),
    .update_drop         (peak_valid && end_cut && edge_peak),
    .update_channel      (end_ch),
    .update_gain         (end_gain),
    .update_offset       (end_update_offset),
    .update_shift        (end_shift),
    .update_busy         (update_busy),
    .update_done         (update_done),
    .update_done_channel (update_done_channel),
    .points_done         (update_points_done),
    .ref_req             (ref_req),
    .ref_write           (ref_write),
    .ref_addr            (ref_addr),
    .ref_wdata           (ref_wdata),
    .ref_done            (ref_done),
    .ref_rdata           (ref_rdata),
    .refram_wen          (refram_wen),
    .refram_waddr        (refram_waddr),
    .refram_wdata        (refram_wdata),
    .refram_wmask        (refram_wmask),
    .refram_ren          (refram_ren),
    .refram_raddr        (refram_raddr),
    .refram_rdata        (refram_rdata)
  );

  // FOLD GUARD

  // A fold's points are copied when its window leaves the correlator and
  // read by its write-back. Above 8 lanes the next window can leave before
  // that, so one that will fold holds its last slot until the earlier
  // fold's points have been read. Its own write-back may then wait in the
  // reference for the earlier one's last write.
  if (ctu_pkg::MAC_LANES > 8) begin : g_fold_guard
    logic fold_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        fold_pending <= 1'b0;
      end else if (window_done && run_cut) begin
        fold_pending <= 1'b1;
      end else if (update_points_done || peak_valid && end_cut && edge_peak) begin
        fold_pending <= 1'b0;
      end
    end

    assign finish_wait = fold_pending && run_cut;
  end else begin : g_no_fold_guard
    assign finish_wait = 1'b0;
  end

  // FIT

  logic [63:0] record;
  logic [2:0]  fit_ch;
  logic        fit_bank;
  logic        fit_folds;

  ctu_fit u_fit (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .start        (peak_valid),
    .peak_minus   (peak_minus),
    .peak_value   (peak_value),
    .peak_plus    (peak_plus),
    .peak_lag     (peak_lag),
    .coarse       (end_coarse),
    .offset       (end_offset),
    .amplitude    (end_amp),
    .channel      (end_ch),
    .accepted     (accepted),
    .pileup       (end_pileup),
    .record_valid (record_valid),
    .record       (record)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_ch <= '0;
      fit_bank <= 1'b0;
      fit_folds <= 1'b0;
    end else if (peak_valid) begin
      fit_ch <= end_ch;
      fit_bank <= end_bank;
      fit_folds <= folds;
    end
  end

  // HIT OUTPUT

  ctu_hit_output u_hit_output (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .record_valid (record_valid),
    .record       (record),
    .fifo_count   (fifo_count),
    .hitram_wen   (hitram_wen),
    .hitram_waddr (hitram_waddr),
    .hitram_wdata (hitram_wdata),
    .hitram_ren   (hitram_ren),
    .hitram_raddr (hitram_raddr),
    .hitram_rdata (hitram_rdata),
    .hit_data     (hit_data),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready)
  );

  // EVENT END

  // The record comes about ten clocks after the peak and the write-back
  // about twenty, so an event that folds ends with its write-back. Events
  // are at least one correlation apart, so one waiting event is enough.
  logic       done_wait;
  logic [2:0] wait_ch;
  logic       wait_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_wait <= 1'b0;
      wait_ch <= '0;
      wait_bank <= 1'b0;
      done_valid <= 1'b0;
      done_ch <= '0;
      done_bank <= 1'b0;
      fold_pulse <= '0;
    end else begin
      done_valid <= 1'b0;
      fold_pulse <= '0;
      if (update_done) begin
        fold_pulse[update_done_channel] <= 1'b1;
      end
      if (record_valid) begin
        if (fit_folds && update_busy) begin
          done_wait <= 1'b1;
          wait_ch <= fit_ch;
          wait_bank <= fit_bank;
        end else begin
          done_valid <= 1'b1;
          done_ch <= fit_ch;
          done_bank <= fit_bank;
        end
      end
      if (update_done && done_wait) begin
        done_wait <= 1'b0;
        done_valid <= 1'b1;
        done_ch <= wait_ch;
        done_bank <= wait_bank;
      end
    end
  end

endmodule
