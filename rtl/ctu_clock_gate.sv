// Integrated clock gate that stays open while its domain is in reset.
module ctu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  // A synchronous reset must reach every register behind the gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en | rst),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
