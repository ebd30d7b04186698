// Domain resets and their copies in the other clock domains.
module ctu_reset_gen (
  input  logic clk_core,
  input  logic clk_adc,
  input  logic hclk,
  input  logic rst_core_n,
  input  logic rst_adc_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst,
  output logic adc_rst,
  output logic hrst,
  output logic adc_rst_in_core,
  output logic hrst_in_core,
  output logic core_rst_in_adc,
  output logic hrst_in_adc,
  output logic core_rst_in_hclk,
  output logic adc_rst_in_hclk
);

  // DOMAIN RESETS
  ctu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ctu_reset_sync u_adc_reset (
    .clk       (clk_adc),
    .rst_n_in  (rst_adc_n),
    .test_mode (test_mode),
    .rst       (adc_rst)
  );

  // The fabric releases hresetn on an hclk edge, so it serves as the hclk reset directly.
  assign hrst = !hresetn;

  // The copies in the other domains start from a flop, because the port
  // carries the whole AHB input delay and cannot also cross within one bound.
  logic hrst_q;

  always_ff @(posedge hclk) begin
    hrst_q <= !hresetn;
  end

  // RESET STATE COPIES
  // The copies are never reset themselves. They follow the other domain
  // while their own domain is in reset, so both ends of a crossing are
  // cleared together.
  ctu_sync_bit u_adc_in_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (adc_rst),
    .q   (adc_rst_in_core)
  );

  ctu_sync_bit u_hrst_in_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (hrst_q),
    .q   (hrst_in_core)
  );

  ctu_sync_bit u_core_in_adc (
    .clk (clk_adc),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_in_adc)
  );

  ctu_sync_bit u_hrst_in_adc (
    .clk (clk_adc),
    .rst (1'b0),
    .d   (hrst_q),
    .q   (hrst_in_adc)
  );

  ctu_sync_bit u_core_in_hclk (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_in_hclk)
  );

  ctu_sync_bit u_adc_in_hclk (
    .clk (hclk),
    .rst (1'b0),
    .d   (adc_rst),
    .q   (adc_rst_in_hclk)
  );

endmodule
