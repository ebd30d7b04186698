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

  // HCLK RESET
  // AHB-Lite lets the fabric assert hresetn at any moment and release it
  // only after a rising edge of hclk. The assertion therefore passes one
  // flop, which all of the hclk logic and the copies in the other domains
  // follow, so that every register sees it at the same edge, one edge after
  // the flop takes it. The flop settles within an hclk cycle. The release
  // comes from the port itself, timed as an AHB input, so that a transfer
  // can start in the first hclk cycle after hresetn rises. While the flop
  // still shows the reset after the release, the port holds the AND at 0.
  logic hrst_q;

  always_ff @(posedge hclk) begin
    hrst_q <= !hresetn;
  end

  // Scan capture needs the reset under direct control of the port, as in
  // the other domains' synchronizers.
  (* keep *) logic hrst_bypass;

  assign hrst_bypass = test_mode & !hresetn;
  assign hrst = hrst_bypass | (!test_mode & hrst_q & !hresetn);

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
