// Coarse time of the ADC words, with a Gray copy for the core domain.
module ctu_coarse_time (
  input  logic        clk,
  input  logic        rst,
  input  logic        sync_pin,
  output logic [15:0] coarse,
  output logic [15:0] coarse_gray
);

  logic [15:0] coarse_next;

  // The word captured together with adc_sync gets time 0.
  assign coarse_next = sync_pin ? 16'd0 : coarse + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse <= '0;
      coarse_gray <= '0;
    end else begin
      coarse <= coarse_next;
      coarse_gray <= coarse_next ^ (coarse_next >> 1);
    end
  end

endmodule
