// Reset synchronizer with synchronous assertion and release.
module ctu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  // The synchronizer flops have no reset of their own.
  logic       sync_meta;
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_meta <= !rst_n_in;
    sync_q <= {sync_q[0], sync_meta};
  end

  // Scan capture needs the reset under direct control of the port. The bypass
  // stays a net of its own, so that holding test_mode at 0 cuts the port from
  // the reset network and synthesis cannot merge it into the gates behind.
  (* keep *) logic bypass;

  assign bypass = test_mode & !rst_n_in;
  assign rst = bypass | (!test_mode & sync_q[1]);

endmodule
