// Four-deep trigger record FIFO from clk_adc to clk_core with Gray pointers.
module ctu_trigger_fifo (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        test_en,
  input  logic        push,
  input  logic [31:0] wdata,
  output logic        full,
  input  logic        rclk,
  input  logic        rrst,
  input  logic        pop,
  output logic [31:0] rdata,
  output logic        empty
);

  // Each word is written from its own gated block. The array is packed, so
  // that it stays a set of registers and not a memory with one write port a
  // word.
  // verilator lint_off MULTIDRIVEN
  logic [3:0][31:0] fifo_mem;
  // verilator lint_on MULTIDRIVEN
  logic [2:0]  wptr;
  logic [2:0]  wptr_gray;
  logic [2:0]  wptr_gray_sync;
  logic [2:0]  rptr;
  logic [2:0]  rptr_gray;
  logic [2:0]  rptr_gray_sync;
  logic [2:0]  wptr_next;
  logic [2:0]  rptr_next;

  // WRITE SIDE

  assign full = wptr_gray == {~rptr_gray_sync[2:1], rptr_gray_sync[0]};
  assign wptr_next = wptr + 3'd1;

  // Each pointer pair is clocked only when it moves, so its gate enable is
  // the whole load condition.
  logic write_gclk;

  ctu_clock_gate u_write_gate (
    .clk     (wclk),
    .en      (push && !full),
    .rst     (wrst),
    .test_en (test_en),
    .gclk    (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (wrst) begin
      wptr <= '0;
      wptr_gray <= '0;
    end else begin
      wptr <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // The words need no reset, because a word is read only after the write
  // pointer that covers it has crossed. Their gates stay shut in reset, so a
  // word keeps what it held.
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic gclk;

    ctu_clock_gate u_gate (
      .clk     (wclk),
      .en      (!wrst && push && !full && wptr[1:0] == 2'(w)),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      fifo_mem[w] <= wdata;
    end
  end

  // READ SIDE

  assign empty = rptr_gray == wptr_gray_sync;
  assign rdata = fifo_mem[rptr[1:0]];
  assign rptr_next = rptr + 3'd1;

  logic read_gclk;

  ctu_clock_gate u_read_gate (
    .clk     (rclk),
    .en      (pop && !empty),
    .rst     (rrst),
    .test_en (test_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (rrst) begin
      rptr <= '0;
      rptr_gray <= '0;
    end else begin
      rptr <= rptr_next;
      rptr_gray <= rptr_next ^ (rptr_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS

  for (genvar i = 0; i < 3; i++) begin : g_sync
    ctu_sync_bit #(.STAGES(2)) u_wptr_sync (
      .clk (rclk),
      .rst (rrst),
      .d   (wptr_gray[i]),
      .q   (wptr_gray_sync[i])
    );

    ctu_sync_bit #(.STAGES(2)) u_rptr_sync (
      .clk (wclk),
      .rst (wrst),
      .d   (rptr_gray[i]),
      .q   (rptr_gray_sync[i])
    );
  end

endmodule
