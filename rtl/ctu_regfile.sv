// Staged and applied settings in the hclk domain, with the apply handshakes.
module ctu_regfile
  import ctu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic                      core_in_reset,
  input  logic                      adc_in_reset,

  // Register access from the slave
  input  logic                      write,
  input  logic [9:0]                write_word,
  input  logic [29:0]               write_data,
  input  logic [9:0]                read_word,
  output logic [31:0]               read_data,
  output logic                      apply_busy,

  // Apply crossings
  output logic                      core_apply_toggle,
  input  logic                      core_apply_ack,
  output logic [CORE_APPLIED_W-1:0] core_applied_hold,
  output logic                      adc_apply_toggle,
  input  logic                      adc_apply_ack,
  output logic [ADC_APPLIED_W-1:0]  adc_applied_hold
);

  localparam logic [31:0] ID_VALUE = 32'h4354_5531;

  // STAGED REGISTERS
  logic [7:0]                  channel_enable;
  logic [7:0]                  learn_enable;
  logic [3:0]                  base_shift;
  logic [11:0]                 pre_margin;
  logic [11:0]                 rise_threshold;
  logic [11:0]                 amp_min;
  logic [11:0]                 amp_max;
  logic [10:0]                 target;
  logic [3:0]                  weight_shift;
  logic [5:0]                  cf_position;

  // Each tap and threshold is written from its own gated block. The arrays
  // stay whole, so that the flops keep their names from release 1.0.
  // verilator lint_off MULTIDRIVEN
  logic [15:0][TAP_W-1:0]      taps;
  logic [NUM_CH-1:0][11:0]     thresholds;
  // verilator lint_on MULTIDRIVEN

  logic write_tap;
  logic write_threshold;
  logic apply_write;
  logic apply_pending;
  logic apply_commit;

  assign write_tap = write && (write_word[9:4] == 6'h02);
  assign write_threshold = write && (write_word[9:5] == 5'h02) && (write_word[1:0] == 2'd0);
  assign apply_write = write && (write_word == 10'h002) && write_data[0];

  // APPLY COMMIT
  // The hclk reset reaches this logic one edge after its flop takes
  // hresetn, and the fabric may assert hresetn just before the edge that
  // ends an APPLY write. The write therefore commits one edge later, where
  // that reset has reached every register alike: the applied registers and
  // both handshakes take the apply in full, or the reset drops it whole.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= apply_write;
    end
  end

  assign apply_commit = apply_pending && !rst;

  // Gates by word address
  logic word1_clk;
  logic word4_clk;
  logic word5_clk;
  logic word6_clk;
  logic word7_clk;

  ctu_clock_gate u_word1_gate (
    .clk     (clk),
    .en      (write && write_word == 10'h001),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word1_clk)
  );

  ctu_clock_gate u_word4_gate (
    .clk     (clk),
    .en      (write && write_word == 10'h004),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word4_clk)
  );

  ctu_clock_gate u_word5_gate (
    .clk     (clk),
    .en      (write && write_word == 10'h005),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word5_clk)
  );

  ctu_clock_gate u_word6_gate (
    .clk     (clk),
    .en      (write && write_word == 10'h006),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word6_clk)
  );

  ctu_clock_gate u_word7_gate (
    .clk     (clk),
    .en      (write && write_word == 10'h007),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (word7_clk)
  );

  always_ff @(posedge word1_clk) begin
    if (rst) begin
      channel_enable <= '0;
      learn_enable <= '0;
    end else begin
      channel_enable <= write_data[7:0];
      learn_enable <= write_data[15:8];
    end
  end

  always_ff @(posedge word4_clk) begin
    if (rst) begin
      base_shift <= DEFAULT_BASE_SHIFT;
      pre_margin <= DEFAULT_PRE_MARGIN;
    end else begin
      base_shift <= write_data[3:0];
      pre_margin <= write_data[27:16];
    end
  end

  always_ff @(posedge word5_clk) begin
    if (rst) begin
      rise_threshold <= DEFAULT_RISE_THR;
    end else begin
      rise_threshold <= write_data[11:0];
    end
  end

  always_ff @(posedge word6_clk) begin
    if (rst) begin
      amp_min <= DEFAULT_AMP_MIN;
      amp_max <= DEFAULT_AMP_MAX;
    end else begin
      amp_min <= write_data[11:0];
      amp_max <= write_data[27:16];
    end
  end

  always_ff @(posedge word7_clk) begin
    if (rst) begin
      target <= DEFAULT_TARGET;
      weight_shift <= DEFAULT_WSHIFT;
      cf_position <= DEFAULT_CF_POS;
    end else begin
      target <= write_data[10:0];
      weight_shift <= write_data[19:16];
      cf_position <= write_data[29:24];
    end
  end

  // Taps
  for (genvar t = 0; t < 16; t++) begin : g_tap
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (write_tap && write_word[3:0] == 4'(t)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        taps[t] <= DEFAULT_TAPS[TAP_W*t +: TAP_W];
      end else begin
        taps[t] <= write_data[TAP_W-1:0];
      end
    end
  end

  // Channel thresholds
  for (genvar c = 0; c < NUM_CH; c++) begin : g_threshold
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (write_threshold && write_word[4:2] == 3'(c)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        thresholds[c] <= DEFAULT_THRESHOLD;
      end else begin
        thresholds[c] <= write_data[11:0];
      end
    end
  end

  // APPLIED REGISTERS
  // Review finding G3: the applied registers return to their defaults only
  // in a reset of the whole unit, once the copies have shown both other
  // domains in reset in four consecutive cycles of hresetn. hresetn alone
  // keeps them, so that both domains and any later reload of one of them
  // hold the same settings. A shift register rather than a counter, so that
  // it leaves an unknown start state within four cycles in a four-state
  // simulation. The copies are taken one edge before they are shifted in,
  // so that the four cycles are those in which the flop of hresetn shows
  // it, up to the edge at which hresetn is released.
  logic       both_in_reset;
  logic [3:0] reset_cycles;
  logic       applied_rst;

  always_ff @(posedge clk) begin
    both_in_reset <= core_in_reset && adc_in_reset;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= '0;
    end else begin
      reset_cycles <= {reset_cycles[2:0], both_in_reset};
    end
  end

  assign applied_rst = rst && (&{reset_cycles[2:0], both_in_reset});

  logic [CORE_CFG_W-1:0] staged_cfg;

  always_comb begin
    staged_cfg = '0;
    staged_cfg[CFG_AMP_MIN_LSB +: 12] = amp_min;
    staged_cfg[CFG_AMP_MAX_LSB +: 12] = amp_max;
    staged_cfg[CFG_TARGET_LSB +: 11] = target;
    staged_cfg[CFG_WSHIFT_LSB +: 4] = weight_shift;
    staged_cfg[CFG_CF_POS_LSB +: 6] = cf_position;
    staged_cfg[CFG_LEARN_EN_LSB +: 8] = learn_enable;
  end

  // This gate opens on applied_rst rather than rst, and stays shut for the
  // first four cycles of an hclk reset. Its name must not match the crossing
  // constraints on *_hold* registers, which would end the clock at its pin.
  logic applied_clk;

  ctu_clock_gate u_applied_gate (
    .clk     (clk),
    .en      (apply_commit),
    .rst     (applied_rst),
    .test_en (test_en),
    .gclk    (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (applied_rst) begin
      core_applied_hold <= {DEFAULT_TAPS, DEFAULT_CFG, 8'h00};
      adc_applied_hold <= {DEFAULT_RISE_THR, DEFAULT_PRE_MARGIN, DEFAULT_BASE_SHIFT,
                           {NUM_CH{DEFAULT_THRESHOLD}}, 8'h00};
    end else begin
      core_applied_hold <= {taps, staged_cfg, channel_enable};
      adc_applied_hold <= {rise_threshold, pre_margin, base_shift, thresholds, channel_enable};
    end
  end

  // APPLY HANDSHAKES
  logic core_ack_sync;
  logic core_send;
  logic core_reload;
  logic core_busy;
  logic adc_ack_sync;
  logic adc_send;
  logic adc_reload;
  logic adc_busy;

  ctu_sync_bit u_core_ack_sync (
    .clk (clk),
    .rst (rst || core_in_reset),
    .d   (core_apply_ack),
    .q   (core_ack_sync)
  );

  ctu_sync_bit u_adc_ack_sync (
    .clk (clk),
    .rst (rst || adc_in_reset),
    .d   (adc_apply_ack),
    .q   (adc_ack_sync)
  );

  // A domain in reset drops its part of an apply and is reloaded once it
  // leaves reset. A toggle never starts in the cycle that the applied
  // registers change. Review finding G3: a part of an apply still crossing
  // when hresetn is asserted, and a domain that is in reset during it, are
  // sent the applied registers again once hresetn ends. The hclk reset
  // comes one edge after its flop takes hresetn, so the flag takes busy as
  // it was in the cycle in which that flop took it, a pending commit
  // included, held through the reset.
  logic core_busy_held;
  logic adc_busy_held;

  always_ff @(posedge clk) begin
    if (!rst) begin
      core_busy_held <= core_busy || (apply_pending && !core_in_reset);
      adc_busy_held <= adc_busy || (apply_pending && !adc_in_reset);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_apply_toggle <= 1'b0;
      core_send <= 1'b0;
      core_reload <= core_reload || core_busy_held || core_in_reset;
    end else if (core_in_reset) begin
      core_apply_toggle <= 1'b0;
      core_send <= 1'b0;
      core_reload <= 1'b1;
    end else if (apply_commit) begin
      core_send <= 1'b1;
    end else if ((core_send || core_reload) && (core_apply_toggle == core_ack_sync)) begin
      core_apply_toggle <= !core_apply_toggle;
      core_send <= 1'b0;
      core_reload <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adc_apply_toggle <= 1'b0;
      adc_send <= 1'b0;
      adc_reload <= adc_reload || adc_busy_held || adc_in_reset;
    end else if (adc_in_reset) begin
      adc_apply_toggle <= 1'b0;
      adc_send <= 1'b0;
      adc_reload <= 1'b1;
    end else if (apply_commit) begin
      adc_send <= 1'b1;
    end else if ((adc_send || adc_reload) && (adc_apply_toggle == adc_ack_sync)) begin
      adc_apply_toggle <= !adc_apply_toggle;
      adc_send <= 1'b0;
      adc_reload <= 1'b0;
    end
  end

  assign core_busy = !core_in_reset && (core_send || core_reload || (core_apply_toggle != core_ack_sync));
  assign adc_busy = !adc_in_reset && (adc_send || adc_reload || (adc_apply_toggle != adc_ack_sync));
  // A commit still pending shows busy, as its sends will.
  assign apply_busy = core_busy || adc_busy || (apply_pending && !(core_in_reset && adc_in_reset));

  // READ MUX
  always_comb begin
    read_data = '0;
    case (read_word)
      10'h000: read_data = ID_VALUE;
      10'h001: read_data[15:0] = {learn_enable, channel_enable};
      10'h002: read_data[0] = apply_busy;
      10'h003: read_data[2:0] = {apply_busy, adc_in_reset, core_in_reset};
      10'h004: begin
        read_data[3:0] = base_shift;
        read_data[27:16] = pre_margin;
      end
      10'h005: read_data[11:0] = rise_threshold;
      10'h006: begin
        read_data[11:0] = amp_min;
        read_data[27:16] = amp_max;
      end
      10'h007: begin
        read_data[10:0] = target;
        read_data[19:16] = weight_shift;
        read_data[29:24] = cf_position;
      end
      default: begin
        if (read_word[9:4] == 6'h02) begin
          read_data[TAP_W-1:0] = taps[read_word[3:0]];
        end else if (read_word[9:5] == 5'h02) begin
          read_data[11:0] = thresholds[read_word[4:2]];
        end
      end
    endcase
  end

endmodule
