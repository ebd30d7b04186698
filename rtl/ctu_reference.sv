// Reference store, prefetch, write-back and the sharing of the reference memory ports.
module ctu_reference (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         fetch_start,
  input  logic         fetch_slot,
  input  logic [2:0]   fetch_channel,

  input  logic         view_slot,
  output logic [383:0] view_top,       // r12[k] at 12*k
  output logic [4:0]   view_words,

  input  logic         hold_valid,     // copy the update points and keep the store
  input  logic         hold_slot,
  input  logic [479:0] hold_points,
  input  logic         update_go,      // write the held store back
  input  logic         update_drop,    // release the held store unchanged
  input  logic [2:0]   update_channel,
  input  logic [15:0]  update_gain,
  input  logic [3:0]   update_offset,
  input  logic [3:0]   update_shift,
  output logic         update_busy,
  output logic         update_done,
  output logic [2:0]   update_done_channel,

  input  logic         ref_req,
  input  logic         ref_write,
  input  logic [7:0]   ref_addr,
  input  logic [31:0]  ref_wdata,
  output logic         ref_done,
  output logic [31:0]  ref_rdata,

  output logic         refram_wen,
  output logic [6:0]   refram_waddr,
  output logic [63:0]  refram_wdata,
  output logic [63:0]  refram_wmask,
  output logic         refram_ren,
  output logic [6:0]   refram_raddr,
  input  logic [63:0]  refram_rdata
);

  // WRITE-BACK STATE

  logic        wb_active;
  logic        wb_slot;
  logic [3:0]  wb_word;
  logic [5:0]  wb_index;           // first update point of the word
  logic [2:0]  wb_channel;
  logic [15:0] wb_gain;
  logic [3:0]  wb_shift;
  logic        wb_stall;
  logic        wb_read;
  logic        wb_write;
  logic        wb_write_go;
  logic        hold_slot_q;
  logic [1:0]  held;

  // PREFETCH SEQUENCE

  logic [1:0] fetch_pending;
  logic [2:0] fetch_ch [2];
  logic       pf_slot;
  logic [3:0] pf_word;
  logic       pf_bypass;
  logic       pf_active;
  logic [2:0] pf_channel;
  logic       pf_clear;
  logic       pf_want;
  logic       pf_go;
  logic [4:0] words [2];

  // A window start is served in its own clock when no prefetch is queued.
  assign pf_bypass = fetch_start && fetch_slot == pf_slot && !fetch_pending[pf_slot];
  assign pf_active = fetch_pending[pf_slot] || pf_bypass;
  assign pf_channel = fetch_pending[pf_slot] ? fetch_ch[pf_slot] : fetch_channel;

  // A store that waits for its write-back is refilled only behind the
  // write-back's own reads.
  assign pf_clear = !held[pf_slot] || (wb_active && wb_slot == pf_slot && wb_word > pf_word);
  assign pf_want = pf_active && pf_clear;

  // AHB ACCESS

  logic       ahb_served;
  logic [5:0] ahb_wait;
  logic       ahb_open;
  logic       ahb_urgent;
  logic       ahb_collide;
  logic       ahb_read_go;
  logic       ahb_write_go;
  logic [6:0] wb_addr;

  assign ahb_open = ref_req && !ahb_served;
  assign ahb_urgent = ahb_wait >= 6'd32;

  // A read of the word under write in the same clock waits one clock, since
  // the macro does not specify what such a read returns.
  assign ahb_collide = wb_write && wb_addr == ref_addr[7:1];
  assign ahb_read_go = ahb_open && !ref_write && !ahb_collide && (ahb_urgent || !pf_want);
  assign ahb_write_go = ahb_open && ref_write && (ahb_urgent || !wb_write);
  assign pf_go = pf_want && !ahb_read_go;
  assign wb_stall = wb_write && ahb_write_go;
  assign wb_write_go = wb_write && !ahb_write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_served <= 1'b0;
      ahb_wait <= '0;
    end else begin
      if (!ref_req) begin
        ahb_served <= 1'b0;
      end else if (ahb_read_go || ahb_write_go) begin
        ahb_served <= 1'b1;
      end
      if (!ahb_open || ahb_read_go || ahb_write_go) begin
        ahb_wait <= '0;
      end else if (!ahb_urgent) begin
        ahb_wait <= ahb_wait + 6'd1;
      end
    end
  end

  // READ PORT

  logic       rd_fetch;
  logic       rd_slot;
  logic [3:0] rd_word;
  logic       rd_ahb;
  logic       rd_half;

  assign refram_ren = ahb_read_go || pf_go;
  assign refram_raddr = ahb_read_go ? ref_addr[7:1] : {pf_channel, pf_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= '0;
      fetch_ch[0] <= '0;
      fetch_ch[1] <= '0;
      pf_slot <= 1'b0;
      pf_word <= '0;
      words[0] <= '0;
      words[1] <= '0;
      rd_fetch <= 1'b0;
      rd_slot <= 1'b0;
      rd_word <= '0;
      rd_ahb <= 1'b0;
      rd_half <= 1'b0;
      ref_done <= 1'b0;
    end else begin
      if (pf_go) begin
        if (pf_word == 4'd15) begin
          fetch_pending[pf_slot] <= 1'b0;
          pf_slot <= !pf_slot;
          pf_word <= '0;
        end else begin
          pf_word <= pf_word + 4'd1;
        end
      end
      if (fetch_start) begin
        fetch_pending[fetch_slot] <= 1'b1;
        fetch_ch[fetch_slot] <= fetch_channel;
      end
      for (int s = 0; s < 2; s++) begin
        if (fetch_start && fetch_slot == 1'(s)) begin
          words[s] <= '0;
        end else if (rd_fetch && rd_slot == 1'(s)) begin
          words[s] <= words[s] + 5'd1;
        end
      end
      rd_fetch <= pf_go;
      rd_slot <= pf_slot;
      rd_word <= pf_word;
      rd_ahb <= ahb_read_go;
      rd_half <= ref_addr[0];
      ref_done <= rd_ahb || ahb_write_go;
    end
  end

  // The read data is taken only with ref_done, in the clock after its load.
  logic rdata_clk;

  ctu_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (rd_ahb),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ref_rdata <= rd_half ? refram_rdata[63:32] : refram_rdata[31:0];
  end

  // REFERENCE STORES

  // A store word is read by the correlator only once counted in view_words,
  // and by the write-back only after the prefetch of its event, so the words
  // need no reset.
  logic [1023:0] store [2];

  for (genvar s = 0; s < 2; s++) begin : g_store
    for (genvar w = 0; w < 16; w++) begin : g_word
      logic        gclk;
      logic [63:0] word_q;

      ctu_clock_gate u_gate (
        .clk     (clk),
        .en      (rd_fetch && rd_slot == 1'(s) && rd_word == 4'(w)),
        .rst     (rst),
        .test_en (test_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        word_q <= refram_rdata;
      end

      assign store[s][64*w +: 64] = word_q;
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      view_top[12*k +: 12] = store[view_slot][32*k + 20 +: 12];
    end
  end

  assign view_words = words[view_slot];

  // UPDATE POINTS

  logic        copy_clk;
  logic [11:0] update_point [40];

  ctu_clock_gate u_copy_gate (
    .clk     (clk),
    .en      (hold_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (copy_clk)
  );

  // The update points are copied at hold_valid, before the write-back that
  // reads them, so they need no reset.
  always_ff @(posedge copy_clk) begin
    for (int k = 0; k < 40; k++) begin
      update_point[k] <= hold_points[12*k +: 12];
    end
  end

  // WRITE-BACK SEQUENCE

  logic step_clk;
  logic factor_clk;

  assign wb_read = wb_active && !wb_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      hold_slot_q <= 1'b0;
      wb_active <= 1'b0;
      wb_slot <= 1'b0;
      wb_channel <= '0;
    end else begin
      if (hold_valid) begin
        hold_slot_q <= hold_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (hold_valid && hold_slot == 1'(s)) begin
          held[s] <= 1'b1;
        end else if ((update_drop && hold_slot_q == 1'(s))
                     || (wb_read && wb_word == 4'd15 && wb_slot == 1'(s))) begin
          held[s] <= 1'b0;
        end
      end
      if (update_go) begin
        wb_active <= 1'b1;
        wb_slot <= hold_slot_q;
        wb_channel <= update_channel;
      end else if (wb_read) begin
        if (wb_word == 4'd15) begin
          wb_active <= 1'b0;
        end
      end
    end
  end

  // Word and point index
  ctu_clock_gate u_step_gate (
    .clk     (clk),
    .en      (update_go || wb_read),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      wb_word <= '0;
      wb_index <= '0;
    end else if (update_go) begin
      wb_word <= '0;
      wb_index <= 6'(update_offset);
    end else begin
      wb_word <= wb_word + 4'd1;
      wb_index <= wb_index + 6'd2;
    end
  end

  // Gain and weight of the event
  ctu_clock_gate u_factor_gate (
    .clk     (clk),
    .en      (update_go),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    wb_gain <= update_gain;
    wb_shift <= update_shift;
  end

  // UPDATE PIPELINE

  logic        wb_clk;
  logic        s0_valid;
  logic        s0_last;
  logic [6:0]  s0_addr;
  logic [11:0] s0_point [2];
  logic [63:0] s0_ref;
  logic [15:0] s0_gain;
  logic [3:0]  s0_shift;
  logic [4:0]  ctl_valid;
  logic [4:0]  ctl_last;
  logic [6:0]  ctl_addr [5];
  logic [31:0] new_point [2];

  assign update_busy = wb_active || s0_valid || ctl_valid != '0;

  // The gate also holds the pipeline while an AHB write takes the port.
  ctu_clock_gate u_wb_gate (
    .clk     (clk),
    .en      (update_busy && !wb_stall),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_last <= 1'b0;
      s0_addr <= '0;
      ctl_valid <= '0;
      ctl_last <= '0;
      for (int stage = 0; stage < 5; stage++) begin
        ctl_addr[stage] <= '0;
      end
    end else begin
      s0_valid <= wb_active;
      s0_last <= wb_word == 4'd15;
      s0_addr <= {wb_channel, wb_word};
      ctl_valid <= {ctl_valid[3:0], s0_valid};
      ctl_last <= {ctl_last[3:0], s0_last};
      ctl_addr[0] <= s0_addr;
      for (int stage = 1; stage < 5; stage++) begin
        ctl_addr[stage] <= ctl_addr[stage-1];
      end
    end
  end

  // The operands carry no reset. Their results are written only under
  // ctl_valid, which follows s0_valid.
  always_ff @(posedge wb_clk) begin
    s0_point[0] <= update_point[wb_index];
    s0_point[1] <= update_point[wb_index + 6'd1];
    s0_ref <= store[wb_slot][64*wb_word +: 64];
    s0_gain <= wb_gain;
    s0_shift <= wb_shift;
  end

  for (genvar h = 0; h < 2; h++) begin : g_update
    ctu_ref_update u_update (
      .clk     (wb_clk),
      .point   (s0_point[h]),
      .ref_in  (s0_ref[32*h +: 32]),
      .gain    (s0_gain),
      .shift   (s0_shift),
      .ref_out (new_point[h])
    );
  end

  assign wb_write = ctl_valid[4];
  assign wb_addr = ctl_addr[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      update_done <= 1'b0;
      update_done_channel <= '0;
    end else begin
      update_done <= wb_write_go && ctl_last[4];
      update_done_channel <= wb_addr[6:4];
    end
  end

  // WRITE PORT

  assign refram_wen = ahb_write_go || wb_write_go;
  assign refram_waddr = ahb_write_go ? ref_addr[7:1] : wb_addr;
  assign refram_wdata = ahb_write_go ? {ref_wdata, ref_wdata} : {new_point[1], new_point[0]};
  assign refram_wmask = !ahb_write_go ? {64{1'b1}}
                      : ref_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
