// Core domain shadows: pending setting, two banks chosen at grant, channel enables.
module ctu_settings_core
  import ctu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic                      hrst_in_core,
  input  logic                      apply_toggle,
  input  logic [CORE_APPLIED_W-1:0] core_applied_hold,
  input  logic                      hold_off,
  output logic                      apply_ack,
  output logic [NUM_CH-1:0]         ch_en,
  output logic                      ch_en_valid,

  // Bank use
  input  logic                      grant,
  input  logic                      retire_valid,
  input  logic                      retire_bank,
  input  logic                      done_valid,
  input  logic                      done_bank,
  output logic                      cfg_bank_next,
  output logic [CORE_CFG_W-1:0]     cfg0,
  output logic [CORE_CFG_W-1:0]     cfg1,
  output logic [TAPS_W-1:0]         taps0,
  output logic [TAPS_W-1:0]         taps1
);

  localparam int SETTING_W = TAPS_W + CORE_CFG_W;

  // APPLY CROSSING
  logic crossing_rst;
  logic apply_sync;
  logic load;

  assign crossing_rst = rst || hrst_in_core;

  ctu_sync_bit u_apply_sync (
    .clk (clk),
    .rst (crossing_rst),
    .d   (apply_toggle),
    .q   (apply_sync)
  );

  // The enables must not change while an AHB reference access is open,
  // because its channel check would no longer hold. The load waits instead.
  assign load = (apply_sync != apply_ack) && !hold_off && !hrst_in_core;

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      apply_ack <= 1'b0;
    end else if (load) begin
      apply_ack <= apply_sync;
    end
  end

  // PENDING SHADOW
  logic [NUM_CH-1:0]    enable_xcap;
  logic [SETTING_W-1:0] pending_xcap;
  logic                 pending_valid;
  logic                 pending_clk;

  ctu_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (load),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      enable_xcap <= '0;
      pending_xcap <= {DEFAULT_TAPS, DEFAULT_CFG};
    end else begin
      enable_xcap <= core_applied_hold[NUM_CH-1:0];
      pending_xcap <= core_applied_hold[CORE_APPLIED_W-1:NUM_CH];
    end
  end

  assign ch_en = enable_xcap;

  // After a core reset the enables read 0 until the reload of the applied
  // registers is taken. An hclk reset sends no reload, and its defaults then
  // equal the reset values here, so it validates them as well.
  always_ff @(posedge clk) begin
    if (rst) begin
      ch_en_valid <= 1'b0;
    end else if (load || hrst_in_core) begin
      ch_en_valid <= 1'b1;
    end
  end

  // BANK CHOICE
  logic       cfg_bank;
  logic [3:0] bank_events [2];
  logic       switch_bank;

  assign switch_bank = pending_valid && (bank_events[!cfg_bank] == 4'd0);
  assign cfg_bank_next = switch_bank ? !cfg_bank : cfg_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      cfg_bank <= 1'b0;
    end else begin
      if (load) begin
        pending_valid <= 1'b1;
      end else if (grant && switch_bank) begin
        pending_valid <= 1'b0;
      end
      if (grant) begin
        cfg_bank <= cfg_bank_next;
      end
    end
  end

  // BANKS
  logic [SETTING_W-1:0] bank0;
  logic [SETTING_W-1:0] bank1;
  logic                 bank0_clk;
  logic                 bank1_clk;

  // A switch fills the bank that is not in use.
  ctu_clock_gate u_bank0_gate (
    .clk     (clk),
    .en      (grant && switch_bank && cfg_bank),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (bank0_clk)
  );

  ctu_clock_gate u_bank1_gate (
    .clk     (clk),
    .en      (grant && switch_bank && !cfg_bank),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    if (rst) begin
      bank0 <= {DEFAULT_TAPS, DEFAULT_CFG};
    end else begin
      bank0 <= pending_xcap;
    end
  end

  always_ff @(posedge bank1_clk) begin
    if (rst) begin
      bank1 <= {DEFAULT_TAPS, DEFAULT_CFG};
    end else begin
      bank1 <= pending_xcap;
    end
  end

  assign cfg0 = bank0[CORE_CFG_W-1:0];
  assign taps0 = bank0[SETTING_W-1:CORE_CFG_W];
  assign cfg1 = bank1[CORE_CFG_W-1:0];
  assign taps1 = bank1[SETTING_W-1:CORE_CFG_W];

  // EVENTS IN FLIGHT PER BANK
  // A drop at the fetch and the end of another event can fall in one cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_events
    logic [3:0] started;
    logic [3:0] ended;

    assign started = {3'b000, grant && (cfg_bank_next == bank[0])};
    assign ended = {3'b000, retire_valid && (retire_bank == bank[0])}
                   + {3'b000, done_valid && (done_bank == bank[0])};

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_events[bank] <= 4'd0;
      end else begin
        bank_events[bank] <= bank_events[bank] + started - ended;
      end
    end
  end

endmodule
