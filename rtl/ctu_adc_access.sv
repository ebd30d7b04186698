// ADC domain overflow counters and the answer to their AHB reads.
module ctu_adc_access
  import ctu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              hrst_in_adc,
  input  logic              req_toggle,
  input  logic [2:0]        access_channel,
  output logic              ack_toggle,
  output logic [15:0]       adc_read_hold,
  input  logic [NUM_CH-1:0] overflow
);

  // COUNTERS
  logic [NUM_CH-1:0][15:0] overflows;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflows <= '0;
    end else begin
      for (int channel = 0; channel < NUM_CH; channel++) begin
        if (overflow[channel] && (overflows[channel] != 16'hFFFF)) begin
          overflows[channel] <= overflows[channel] + 16'd1;
        end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      adc_read_hold <= '0;
    end else if (read_step) begin
      adc_read_hold <= overflows[access_xcap];
    end
  end

endmodule
