// Coarse time of the ADC words and its sync epoch, with a Gray copy for the core domain.
module ctu_coarse_time (
  input  logic        clk,
  input  logic        rst,
  input  logic        sync_pin,
  output logic [15:0] coarse,
  output logic        epoch,
  output logic [16:0] coarse_gray   // epoch, then the Gray coarse time
);

  logic [15:0] coarse_next;
  logic        epoch_next;

  // The word captured together with adc_sync gets time 0 and a new epoch.
  assign coarse_next = sync_pin ? 16'd0 : coarse + 16'd1;
  assign epoch_next = epoch ^ sync_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse <= '0;
      epoch <= 1'b0;
      coarse_gray <= '0;
    end else begin
      coarse <= coarse_next;
      epoch <= epoch_next;
      coarse_gray <= {epoch_next, coarse_next ^ (coarse_next >> 1)};
    end
  end

endmodule
