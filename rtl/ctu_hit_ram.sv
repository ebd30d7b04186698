// Hit FIFO storage, both ports on the core clock.
module ctu_hit_ram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // CLOCK GATES
  // The macro has no reset, so its gates stay shut through a core reset
  // instead of clocking it at every edge.
  ctu_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  ctu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  // MACRO
  fakeregfile_64x64 u_mem (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
