// Behavioural stand-ins for the gate and fold cells that the review bench needs.
module ctu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = en | rst | test_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule

// Five clocks from operands to result, as the write-back's ctl_valid expects.
module ctu_ref_update (
  input  logic        clk,
  input  logic [11:0] point,
  input  logic [31:0] ref_in,
  input  logic [15:0] gain,
  input  logic [3:0]  shift,
  output logic [31:0] ref_out
);

  logic [31:0] stage [5];

  always_ff @(posedge clk) begin
    stage[0] <= ref_in + {{4{point[11]}}, point, 16'd0};
    for (int i = 1; i < 5; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign ref_out = stage[4];

endmodule
