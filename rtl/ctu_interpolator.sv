// Four-phase, four-tap interpolator giving four points of the 250 ps grid each cycle.
module ctu_interpolator (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         align_valid,
  input  logic [1:0]   align_index,
  input  logic [64:0]  align_x,
  input  logic         start,
  input  logic         bank,
  input  logic [159:0] taps0,
  input  logic [159:0] taps1,
  output logic         beats_done,
  output logic         pts_valid,
  output logic [47:0]  pts_data
);

  // BEAT CONTROL

  logic       beat_run;
  logic [3:0] beat;
  logic       issue;
  logic [1:0] stage_valid;

  assign issue = start | beat_run;
  assign beats_done = beat_run & (beat == 4'd9);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_run <= 1'b0;
      beat <= '0;
      stage_valid <= '0;
      pts_valid <= 1'b0;
    end else begin
      if (start) begin
        beat_run <= 1'b1;
        beat <= 4'd1;
      end else if (beat_run) begin
        beat <= beat + 4'd1;
        if (beat == 4'd9) begin
          beat_run <= 1'b0;
        end
      end
      stage_valid <= {stage_valid[0], issue};
      pts_valid <= stage_valid[1];
    end
  end

  // CLOCK GATE

  logic gclk;

  ctu_clock_gate u_gate (
    .clk     (clk),
    .en      (align_valid | issue | stage_valid[0] | stage_valid[1]),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // WINDOW SAMPLES

  // The data path has no reset. Every sample is loaded by the three aligned
  // words before the first issue, and the points are taken only with pts_valid.
  // Each group of samples is written on its own gated clock, which the lint
  // reports as multiple drivers. The array is packed, so that it stays
  // registers and not a memory with a write port a group, and every read
  // takes it as signed.
  /* verilator lint_off MULTIDRIVEN */
  logic [12:0][12:0]  xs;
  /* verilator lint_on MULTIDRIVEN */

  // The operand gates are clocked by gclk, whose enable covers theirs, so the
  // operands share the clock subtree of the products. With gates on clk the
  // equivalence checker ran out of time on the product sign bits.
  for (genvar q = 0; q < 3; q++) begin : g_quad
    logic quad_gclk;

    ctu_clock_gate u_gate (
      .clk     (gclk),
      .en      (align_valid ? align_index == 2'(q) : issue),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (quad_gclk)
    );

    always_ff @(posedge quad_gclk) begin
      for (int i = 4*q; i < 4*q + 4; i++) begin
        if (align_valid) begin
          xs[i] <= $signed(align_x[13*(i % 4) +: 13]);
        end else begin
          xs[i] <= xs[i+1];
        end
      end
    end
  end

  // The last sample never shifts and comes with aligned word 2. Index 3, which
  // the fetch never sends, also loads it.
  logic last_gclk;

  ctu_clock_gate u_last_gate (
    .clk     (gclk),
    .en      (align_valid && (align_index == 2'd2 || align_index == 2'd3)),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (last_gclk)
  );

  always_ff @(posedge last_gclk) begin
    xs[12] <= $signed(align_x[52 +: 13]);
  end

  // TAPS

  // The event's taps are registered while the window is aligned, which keeps the
  // bank select and its fanout out of the product stage.
  logic [159:0] tap_q;
  logic         tap_gclk;

  ctu_clock_gate u_tap_gate (
    .clk     (gclk),
    .en      (align_valid && align_index == 2'd0),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (tap_gclk)
  );

  always_ff @(posedge tap_gclk) begin
    tap_q <= bank ? taps1 : taps0;
  end

  // PRODUCTS

  // Each tap is split into a signed high part and an unsigned low part of five
  // bits, so that the 13 x 10 products close in one cycle as two short ones.
  logic [9:0]         tap;
  logic signed [20:0] lo_sum [4];
  logic signed [19:0] hi_sum [4];
  logic signed [20:0] lo_q [4];
  logic signed [19:0] hi_q [4];

  always_comb begin
    for (int ph = 0; ph < 4; ph++) begin
      lo_sum[ph] = '0;
      hi_sum[ph] = '0;
      for (int t = 0; t < 4; t++) begin
        tap = tap_q[10*(4*ph+t) +: 10];
        lo_sum[ph] = lo_sum[ph] + $signed(xs[t]) * $signed({1'b0, tap[4:0]});
        hi_sum[ph] = hi_sum[ph] + $signed(xs[t]) * $signed(tap[9:5]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int ph = 0; ph < 4; ph++) begin
      lo_q[ph] <= lo_sum[ph];
      hi_q[ph] <= hi_sum[ph];
    end
  end

  // ACCUMULATE AND ROUND

  logic signed [24:0] lo_wide [4];
  logic signed [24:0] hi_wide [4];
  logic signed [24:0] acc [4];
  logic signed [15:0] acc_q [4];

  always_comb begin
    for (int ph = 0; ph < 4; ph++) begin
      lo_wide[ph] = {{4{lo_q[ph][20]}}, lo_q[ph]};
      hi_wide[ph] = {{5{hi_q[ph][19]}}, hi_q[ph]};
      acc[ph] = (hi_wide[ph] <<< 5) + lo_wide[ph] + 25'sd256;
    end
  end

  always_ff @(posedge gclk) begin
    for (int ph = 0; ph < 4; ph++) begin
      acc_q[ph] <= acc[ph][24:9];
    end
  end

  // SATURATE

  logic [47:0] pts_q;

  always_ff @(posedge gclk) begin
    for (int ph = 0; ph < 4; ph++) begin
      if (acc_q[ph] > 16'sd2047) begin
        pts_q[12*ph +: 12] <= 12'h7FF;
      end else if (acc_q[ph] < -16'sd2048) begin
        pts_q[12*ph +: 12] <= 12'h800;
      end else begin
        pts_q[12*ph +: 12] <= acc_q[ph][11:0];
      end
    end
  end

  assign pts_data = pts_q;

endmodule
