// ADC domain overflow counters and the answer to their AHB reads.
module ctu_adc_access
  import ctu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic              hrst_in_adc,
  input  logic              req_toggle,
  input  logic [2:0]        access_channel,
  output logic              ack_toggle,
  output logic [15:0]       adc_read_hold,
  input  logic [NUM_CH-1:0] overflow
);

  // COUNTERS
  // Each counter is written from its own gated block. The array stays whole,
  // so that the flops keep their names from release 1.0.
  // verilator lint_off MULTIDRIVEN
  logic [NUM_CH-1:0][15:0] overflows;
  // verilator lint_on MULTIDRIVEN

  for (genvar c = 0; c < NUM_CH; c++) begin : g_channel
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (overflow[c] && (overflows[c] != 16'hFFFF)),
      .rst     (rst),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        overflows[c] <= '0;
      end else begin
        overflows[c] <= overflows[c] + 16'd1;
      end
    end
  end

  // REQUEST CROSSING
  logic crossing_rst;
  logic req_sync;
  logic req_seen;
  logic request;
  logic read_step;
  logic respond;

  assign crossing_rst = rst || hrst_in_adc;

  ctu_sync_bit u_req_sync (
    .clk (clk),
    .rst (crossing_rst),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign request = !read_step && !respond && (req_sync != req_seen) && !hrst_in_adc;

  logic [2:0] access_xcap;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_xcap <= '0;
    end else if (request) begin
      access_xcap <= access_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      read_step <= 1'b0;
      respond <= 1'b0;
    end else begin
      if (request) begin
        req_seen <= req_sync;
      end
      read_step <= request;
      respond <= read_step;
      if (respond) begin
        ack_toggle <= req_seen;
      end
    end
  end

  logic read_clk;

  ctu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_step),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      adc_read_hold <= '0;
    end else begin
      adc_read_hold <= overflows[access_xcap];
    end
  end

endmodule
