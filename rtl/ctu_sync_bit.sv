// Multi-flop synchronizer for one bit arriving from another clock.
module ctu_sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic              sync_meta;
  logic [STAGES-2:0] sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= 1'b0;
      sync_q <= '0;
    end else begin
      sync_meta <= d;
      sync_q[0] <= sync_meta;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        sync_q[stage] <= sync_q[stage-1];
      end
    end
  end

  assign q = sync_q[STAGES-2];

endmodule
