// Double window buffer with the amplitude and constant-fraction anchor of each window.
module ctu_point_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  input  logic         beat_valid,
  input  logic [47:0]  beat_data,
  input  logic         release_valid,
  input  logic         release_slot,
  input  logic         view_slot,
  output logic [1:0]   complete,
  output logic [1:0]   measured,
  output logic [23:0]  amplitude,      // slot s at 12*s
  output logic [479:0] view_points,    // point k at 12*k
  output logic [5:0]   view_anchor     // follows view_slot by two clocks
);

  // FILL CONTROL

  // Beats belong to the oldest window that is not complete, so a window may
  // start while the previous one still receives its last beats.
  logic [1:0] open_count;
  logic       fill_slot;
  logic [3:0] beat_count;
  logic       beat_take;
  logic       last_beat;

  assign beat_take = beat_valid && (open_count != 2'd0 || start);
  assign last_beat = beat_take && beat_count == 4'd9;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
      fill_slot <= 1'b0;
      beat_count <= '0;
      complete <= '0;
    end else begin
      open_count <= open_count + 2'(start) - 2'(last_beat);
      if (beat_take) begin
        beat_count <= last_beat ? 4'd0 : beat_count + 4'd1;
      end
      if (last_beat) begin
        fill_slot <= !fill_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (last_beat && fill_slot == 1'(s)) begin
          complete[s] <= 1'b1;
        end else if (release_valid && release_slot == 1'(s)) begin
          complete[s] <= 1'b0;
        end
      end
    end
  end

  // WINDOW STORAGE

  // A slot is read only once complete, so its beats need no reset.
  logic [479:0] points [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar m = 0; m < 10; m++) begin : g_beat
      logic        gclk;
      logic [47:0] beat_q;

      ctu_clock_gate u_gate (
        .clk     (clk),
        .en      (beat_take && fill_slot == 1'(s) && beat_count == 4'(m)),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        beat_q <= beat_data;
      end

      assign points[s][48*m +: 48] = beat_q;
    end
  end

  // AMPLITUDE

  // The largest point of a beat takes two clocks, one compare a clock.
  logic signed [11:0] beat_point [4];
  logic signed [11:0] pair_max [2];
  logic               pair_valid;
  logic               pair_slot;
  logic               pair_first;
  logic               pair_last;
  logic signed [11:0] beat_max;
  logic               max_valid;
  logic               max_slot;
  logic               max_first;
  logic               max_last;
  // verilator lint_off MULTIDRIVEN
  logic [1:0][11:0]   amp;          // packed, each slot behind its own gate
  // verilator lint_on MULTIDRIVEN
  logic               pair_clk;
  logic               max_clk;

  always_comb begin
    for (int ph = 0; ph < 4; ph++) begin
      beat_point[ph] = $signed(beat_data[12*ph +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      max_valid <= 1'b0;
      measured <= '0;
    end else begin
      pair_valid <= beat_take;
      max_valid <= pair_valid;
      for (int s = 0; s < 2; s++) begin
        if (max_valid && max_slot == 1'(s)) begin
          if (max_last) begin
            measured[s] <= 1'b1;
          end
        end else if (release_valid && release_slot == 1'(s)) begin
          measured[s] <= 1'b0;
        end
      end
    end
  end

  // Pair maxima

  ctu_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (beat_take),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_max[0] <= '0;
      pair_max[1] <= '0;
      pair_slot <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_max[0] <= beat_point[1] > beat_point[0] ? beat_point[1] : beat_point[0];
      pair_max[1] <= beat_point[3] > beat_point[2] ? beat_point[3] : beat_point[2];
      pair_slot <= fill_slot;
      pair_first <= beat_count == 4'd0;
      pair_last <= last_beat;
    end
  end

  // Beat maximum

  ctu_clock_gate u_max_gate (
    .clk     (clk),
    .en      (pair_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (max_clk)
  );

  always_ff @(posedge max_clk) begin
    if (rst) begin
      beat_max <= '0;
      max_slot <= 1'b0;
      max_first <= 1'b0;
      max_last <= 1'b0;
    end else begin
      beat_max <= pair_max[1] > pair_max[0] ? pair_max[1] : pair_max[0];
      max_slot <= pair_slot;
      max_first <= pair_first;
      max_last <= pair_last;
    end
  end

  // Slot amplitudes

  for (genvar s = 0; s < 2; s++) begin : g_amp
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (max_valid && max_slot == 1'(s) && (max_first || beat_max > $signed(amp[s]))),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        amp[s] <= '0;
      end else begin
        amp[s] <= beat_max;
      end
    end
  end

  assign amplitude = {amp[1], amp[0]};

  // CONSTANT-FRACTION ANCHOR

  logic signed [11:0] view_amp;
  logic [39:0]        above;

  assign view_points = points[view_slot];
  assign view_amp = amp[view_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
      view_anchor <= '0;
    end else begin
      for (int k = 0; k < 40; k++) begin
        above[k] <= $signed({view_points[12*k +: 12], 1'b0}) >= 13'(view_amp);
      end
      // An anchor of 40 marks a window without a crossing, which only a negative
      // amplitude gives.
      view_anchor <= 6'd40;
      for (int k = 39; k >= 0; k--) begin
        if (above[k]) begin
          view_anchor <= 6'(k);
        end
      end
    end
  end

endmodule
