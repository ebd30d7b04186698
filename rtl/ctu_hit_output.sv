// Hit FIFO control and the two-entry output stage at the hit link pins.
module ctu_hit_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        record_valid,
  input  logic [63:0] record,
  output logic [6:0]  fifo_count,
  output logic        hitram_wen,
  output logic [5:0]  hitram_waddr,
  output logic [63:0] hitram_wdata,
  output logic        hitram_ren,
  output logic [5:0]  hitram_raddr,
  input  logic [63:0] hitram_rdata,
  output logic [63:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready
);

  // MEMORY POINTERS

  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic       read_pending;    // read data arrives in this clock
  logic       skid_valid;
  logic [1:0] held_count;
  logic       bypass;
  logic       read_go;

  // hit_ready stays out of the read and bypass decisions, so the late link
  // input only steers the output stage.
  assign held_count = 2'(hit_valid) + 2'(skid_valid);
  assign bypass = record_valid && fifo_count == 7'd0 && !read_pending && held_count != 2'd2;
  assign read_go = fifo_count != 7'd0 && 2'(held_count) + 2'(read_pending) < 2'd2;

  assign hitram_wen = record_valid && !bypass;
  assign hitram_waddr = write_ptr;
  assign hitram_wdata = record;
  assign hitram_ren = read_go;
  assign hitram_raddr = read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (hitram_wen) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 6'd1;
      end
      fifo_count <= fifo_count + 7'(hitram_wen) - 7'(read_go);
      read_pending <= read_go;
    end
  end

  // OUTPUT STAGE

  logic [63:0] skid_data;
  logic        in_valid;
  logic [63:0] in_data;
  logic        out_free;
  logic        skid_clk;
  logic        data_clk;

  assign in_valid = read_pending || bypass;
  assign in_data = read_pending ? hitram_rdata : record;
  assign out_free = !hit_valid || hit_ready;

  // An arriving record always finds the skid empty, so the skid data loads
  // each arriving record while it is empty, whatever hit_ready does.
  ctu_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (in_valid && !skid_valid),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        hit_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The output register loads only a record, so hit_data holds while
  // hit_valid is low. The late hit_ready reaches this enable through out_free
  // alone.
  ctu_clock_gate u_data_gate (
    .clk     (clk),
    .en      (out_free && (skid_valid || in_valid)),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      hit_data <= '0;
    end else begin
      hit_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
