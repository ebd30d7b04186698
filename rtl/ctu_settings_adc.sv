// ADC domain shadows of the applied settings.
module ctu_settings_adc
  import ctu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_en,
  input  logic                     hrst_in_adc,
  input  logic                     apply_toggle,
  input  logic [ADC_APPLIED_W-1:0] adc_applied_hold,
  output logic                     apply_ack,
  output logic [NUM_CH-1:0]        ch_en,
  output logic [NUM_CH*12-1:0]     threshold,
  output logic [3:0]               base_shift,
  output logic [11:0]              pre_margin,
  output logic [11:0]              rise_thr
);

  localparam logic [ADC_APPLIED_W-1:0] DEFAULT_SETTINGS = {
    DEFAULT_RISE_THR,
    DEFAULT_PRE_MARGIN,
    DEFAULT_BASE_SHIFT,
    {NUM_CH{DEFAULT_THRESHOLD}},
    8'h00
  };

  // APPLY CROSSING
  logic crossing_rst;
  logic apply_sync;
  logic load;

  assign crossing_rst = rst || hrst_in_adc;

  ctu_sync_bit u_apply_sync (
    .clk (clk),
    .rst (crossing_rst),
    .d   (apply_toggle),
    .q   (apply_sync)
  );

  assign load = apply_sync != apply_ack;

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      apply_ack <= 1'b0;
    end else begin
      apply_ack <= apply_sync;
    end
  end

  // SHADOWS
  logic [ADC_APPLIED_W-1:0] adc_settings_xcap;
  logic                     shadow_clk;

  ctu_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (load && !hrst_in_adc),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      adc_settings_xcap <= DEFAULT_SETTINGS;
    end else begin
      adc_settings_xcap <= adc_applied_hold;
    end
  end

  assign ch_en = adc_settings_xcap[7:0];
  assign threshold = adc_settings_xcap[103:8];
  assign base_shift = adc_settings_xcap[107:104];
  assign pre_margin = adc_settings_xcap[119:108];
  assign rise_thr = adc_settings_xcap[131:120];

endmodule
