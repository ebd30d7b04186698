// Sizes, settings packing and reset values that every unit imports.
package ctu_pkg;

  // SIZES
  // The build sets the lane count of a configuration, 6 to 12.
`ifdef CTU_MAC_LANES
  localparam int MAC_LANES = `CTU_MAC_LANES;
`else
  localparam int MAC_LANES = 8;
`endif
  localparam int NUM_CH = 8;

  // CORE SETTINGS BANK
  localparam int CORE_CFG_W = 53;
  localparam int CFG_AMP_MIN_LSB = 0;   // [11:0]
  localparam int CFG_AMP_MAX_LSB = 12;  // [23:12]
  localparam int CFG_TARGET_LSB = 24;   // [34:24]
  localparam int CFG_WSHIFT_LSB = 35;   // [38:35]
  localparam int CFG_CF_POS_LSB = 39;   // [44:39]
  localparam int CFG_LEARN_EN_LSB = 45; // [52:45]

  // INTERPOLATOR TAPS
  localparam int TAP_W = 10;
  localparam int TAPS_W = 160;          // tap[ph][t] at TAP_W * (4 * ph + t)

  // APPLIED SETTINGS, AS THEY CROSS TO EACH DOMAIN
  localparam int ADC_APPLIED_W = 132;   // {rise_thr, pre_margin, base_shift, threshold[7:0], ch_en}
  localparam int CORE_APPLIED_W = 221;  // {taps, cfg, ch_en}

  // RESET VALUES
  localparam logic [11:0] DEFAULT_THRESHOLD = 12'h064;
  localparam logic [3:0] DEFAULT_BASE_SHIFT = 4'd4;
  localparam logic [11:0] DEFAULT_PRE_MARGIN = 12'h014;
  localparam logic [11:0] DEFAULT_RISE_THR = 12'h028;
  localparam logic [11:0] DEFAULT_AMP_MIN = 12'h040;
  localparam logic [11:0] DEFAULT_AMP_MAX = 12'h7FF;
  localparam logic [10:0] DEFAULT_TARGET = 11'h400;
  localparam logic [3:0] DEFAULT_WSHIFT = 4'd6;
  localparam logic [5:0] DEFAULT_CF_POS = 6'd10;

  localparam logic [CORE_CFG_W-1:0] DEFAULT_CFG = {
    8'h00,
    DEFAULT_CF_POS,
    DEFAULT_WSHIFT,
    DEFAULT_TARGET,
    DEFAULT_AMP_MAX,
    DEFAULT_AMP_MIN
  };

  // Catmull-Rom, phase 3 first, tap 3 first within a phase
  localparam logic [TAPS_W-1:0] DEFAULT_TAPS = {
    10'h3EE, 10'h0DE, 10'h03A, 10'h3FA,
    10'h3F0, 10'h090, 10'h090, 10'h3F0,
    10'h3FA, 10'h03A, 10'h0DE, 10'h3EE,
    10'h000, 10'h000, 10'h100, 10'h000
  };

endpackage
