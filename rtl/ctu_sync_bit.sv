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
  logic              d_seen;

`ifdef CTU_SYNC_JITTER
  // Simulation only: a change of d reaches the first flop zero or one cycle
  // late, as a first stage that samples it near its edge may resolve either
  // way. The choice comes from a shift register that also takes in d, so
  // that the bits of one word choose apart. It starts from a set value,
  // because some of these synchronizers carry reset state and are never
  // reset, and takes in d only after 31 cycles, once d no longer comes from
  // registers that are still unknown.
  logic        d_late = 1'b0;
  logic [15:0] jitter = 16'hace1;
  logic [4:0]  settle = '0;
  logic        stir;

  assign stir = d & (settle == 5'h1f);

  always_ff @(posedge clk) begin
    d_late <= d;
    if (settle != 5'h1f) begin
      settle <= settle + 5'd1;
    end
    jitter <= {jitter[14:0], jitter[15] ^ jitter[13] ^ jitter[12] ^ jitter[10] ^ stir};
  end

  assign d_seen = jitter[0] ? d_late : d;
`else
  assign d_seen = d;
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= 1'b0;
      sync_q <= '0;
    end else begin
      sync_meta <= d_seen;
      sync_q[0] <= sync_meta;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        sync_q[stage] <= sync_q[stage-1];
      end
    end
  end

  assign q = sync_q[STAGES-2];

endmodule
