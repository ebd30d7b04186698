// AHB slave, settings and counters, with their crossings into the core and ADC domains.
module ctu_control
  import ctu_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_adc,
  input  logic                  hclk,
  input  logic                  test_en,

  // Resets and their copies
  input  logic                  core_rst,
  input  logic                  adc_rst,
  input  logic                  hrst,
  input  logic                  hrst_in_core,
  input  logic                  hrst_in_adc,
  input  logic                  core_rst_in_hclk,
  input  logic                  adc_rst_in_hclk,

  // AHB-Lite
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,

  // ADC domain
  output logic [NUM_CH-1:0]     adc_ch_en,
  output logic [NUM_CH*12-1:0]  threshold,
  output logic [3:0]            base_shift,
  output logic [11:0]           pre_margin,
  output logic [11:0]           rise_thr,
  input  logic [NUM_CH-1:0]     overflow,

  // Core domain
  output logic [NUM_CH-1:0]     core_ch_en,
  output logic                  core_ch_en_valid,
  input  logic                  grant,
  input  logic                  retire_valid,
  input  logic                  retire_bank,
  input  logic                  done_valid,
  input  logic                  done_bank,
  output logic                  cfg_bank_next,
  output logic [CORE_CFG_W-1:0] cfg0,
  output logic [CORE_CFG_W-1:0] cfg1,
  output logic [TAPS_W-1:0]     taps0,
  output logic [TAPS_W-1:0]     taps1,
  input  logic [NUM_CH-1:0]     busy,
  input  logic [NUM_CH-1:0]     drop_pulse,
  input  logic [NUM_CH-1:0]     fold_pulse,
  input  logic                  hit_pulse,
  output logic                  ref_req,
  output logic                  ref_write,
  output logic [7:0]            ref_addr,
  output logic [31:0]           ref_wdata,
  input  logic                  ref_done,
  input  logic [31:0]           ref_rdata
);

  // HCLK DOMAIN
  logic                      reg_write;
  logic [9:0]                reg_word;
  logic [31:0]               reg_rdata;
  logic                      apply_busy;
  logic [41:0]               access_hold;
  logic                      core_req_toggle;
  logic                      core_ack_toggle;
  logic [32:0]               core_read_hold;
  logic                      adc_req_toggle;
  logic                      adc_ack_toggle;
  logic [15:0]               adc_read_hold;
  logic                      core_apply_toggle;
  logic                      core_apply_ack;
  logic [CORE_APPLIED_W-1:0] core_applied_hold;
  logic                      adc_apply_toggle;
  logic                      adc_apply_ack;
  logic [ADC_APPLIED_W-1:0]  adc_applied_hold;

  ctu_ahb_slave u_ahb_slave (
    .clk             (hclk),
    .rst             (hrst),
    .test_en         (test_en),
    .core_in_reset   (core_rst_in_hclk),
    .adc_in_reset    (adc_rst_in_hclk),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .reg_write       (reg_write),
    .reg_word        (reg_word),
    .reg_rdata       (reg_rdata),
    .apply_busy      (apply_busy),
    .access_hold     (access_hold),
    .core_req_toggle (core_req_toggle),
    .core_ack_toggle (core_ack_toggle),
    .core_read_hold  (core_read_hold),
    .adc_req_toggle  (adc_req_toggle),
    .adc_ack_toggle  (adc_ack_toggle),
    .adc_read_hold   (adc_read_hold)
  );

  ctu_regfile u_regfile (
    .clk               (hclk),
    .rst               (hrst),
    .test_en           (test_en),
    .core_in_reset     (core_rst_in_hclk),
    .adc_in_reset      (adc_rst_in_hclk),
    .write             (reg_write),
    .write_word        (reg_word),
    .write_data        (hwdata[29:0]),
    .read_word         (reg_word),
    .read_data         (reg_rdata),
    .apply_busy        (apply_busy),
    .core_apply_toggle (core_apply_toggle),
    .core_apply_ack    (core_apply_ack),
    .core_applied_hold (core_applied_hold),
    .adc_apply_toggle  (adc_apply_toggle),
    .adc_apply_ack     (adc_apply_ack),
    .adc_applied_hold  (adc_applied_hold)
  );

  // ADC DOMAIN
  ctu_settings_adc u_settings_adc (
    .clk              (clk_adc),
    .rst              (adc_rst),
    .test_en          (test_en),
    .hrst_in_adc      (hrst_in_adc),
    .apply_toggle     (adc_apply_toggle),
    .adc_applied_hold (adc_applied_hold),
    .apply_ack        (adc_apply_ack),
    .ch_en            (adc_ch_en),
    .threshold        (threshold),
    .base_shift       (base_shift),
    .pre_margin       (pre_margin),
    .rise_thr         (rise_thr)
  );

  ctu_adc_access u_adc_access (
    .clk            (clk_adc),
    .rst            (adc_rst),
    .test_en        (test_en),
    .hrst_in_adc    (hrst_in_adc),
    .req_toggle     (adc_req_toggle),
    .access_channel (access_hold[36:34]),
    .ack_toggle     (adc_ack_toggle),
    .adc_read_hold  (adc_read_hold),
    .overflow       (overflow)
  );

  // CORE DOMAIN
  logic core_access_active;

  ctu_settings_core u_settings_core (
    .clk               (clk_core),
    .rst               (core_rst),
    .test_en           (test_en),
    .hrst_in_core      (hrst_in_core),
    .apply_toggle      (core_apply_toggle),
    .core_applied_hold (core_applied_hold),
    .hold_off          (core_access_active),
    .apply_ack         (core_apply_ack),
    .ch_en             (core_ch_en),
    .ch_en_valid       (core_ch_en_valid),
    .grant             (grant),
    .retire_valid      (retire_valid),
    .retire_bank       (retire_bank),
    .done_valid        (done_valid),
    .done_bank         (done_bank),
    .cfg_bank_next     (cfg_bank_next),
    .cfg0              (cfg0),
    .cfg1              (cfg1),
    .taps0             (taps0),
    .taps1             (taps1)
  );

  ctu_core_access u_core_access (
    .clk            (clk_core),
    .rst            (core_rst),
    .test_en        (test_en),
    .hrst_in_core   (hrst_in_core),
    .req_toggle     (core_req_toggle),
    .access_hold    (access_hold),
    .ack_toggle     (core_ack_toggle),
    .core_read_hold (core_read_hold),
    .active         (core_access_active),
    .drop_pulse     (drop_pulse),
    .fold_pulse     (fold_pulse),
    .hit_pulse      (hit_pulse),
    .ch_en          (core_ch_en),
    .busy           (busy),
    .ref_req        (ref_req),
    .ref_write      (ref_write),
    .ref_addr       (ref_addr),
    .ref_wdata      (ref_wdata),
    .ref_done       (ref_done),
    .ref_rdata      (ref_rdata)
  );

endmodule
