// Window fetch from the rings with age and tag checks, pair and centre muxes and alignment.
module ctu_window_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [15:0]  coarse_now,
  input  logic         epoch_now,
  input  logic         pick,
  input  logic [2:0]   pick_ch,
  input  logic [31:0]  pick_rec,
  input  logic         cfg_bank_next,
  input  logic         beats_done,
  output logic         path_idle,
  output logic         grant,
  output logic [2:0]   grant_ch,
  output logic [7:0]   ring_ren,
  output logic [6:0]   ring_raddr,
  input  logic [511:0] ring_rdata,
  output logic         align_valid,
  output logic [1:0]   align_index,
  output logic [64:0]  align_x,
  output logic         win_start,
  output logic [2:0]   win_ch,
  output logic         win_bank,
  output logic [15:0]  win_coarse,
  output logic [1:0]   win_offset,
  output logic         win_pileup,
  output logic         fetch_drop,
  output logic         retire_valid,
  output logic         retire_bank
);

  localparam logic [15:0] AGE_LIMIT = 16'd116;

  // EVENT

  logic        grant_q;
  logic [2:0]  ev_ch;
  logic [31:0] ev_rec;
  logic        ev_bank;
  logic [15:0] ev_coarse;
  logic [1:0]  ev_offset;
  logic [11:0] ev_base;
  logic        ev_epoch;

  assign ev_epoch = ev_rec[31];
  assign ev_coarse = ev_rec[15:0];
  assign ev_offset = ev_rec[17:16];
  assign ev_base = ev_rec[29:18];

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
      ev_ch <= '0;
      ev_bank <= 1'b0;
    end else begin
      grant_q <= pick;
      if (pick) begin
        ev_ch <= pick_ch;
      end
      if (grant_q) begin
        ev_bank <= cfg_bank_next;
      end
    end
  end

  logic record_gclk;

  ctu_clock_gate u_record_gate (
    .clk     (clk),
    .en      (pick),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (record_gclk)
  );

  always_ff @(posedge record_gclk) begin
    ev_rec <= pick_rec;
  end

  assign grant = grant_q;
  assign grant_ch = ev_ch;

  // SEQUENCE

  // Phase 0 to 3 read words 0 to 3, phases 3 to 6 check their tags at the
  // centre register, and phases 4 to 6 deliver the aligned samples.
  logic       active;
  logic [2:0] phase;
  logic       path_busy;
  logic       decide;
  logic       window_ok;

  assign decide = active & (phase == 3'd6);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      phase <= '0;
      path_busy <= 1'b0;
    end else begin
      if (pick) begin
        active <= 1'b1;
        phase <= '0;
      end else if (active) begin
        phase <= phase + 3'd1;
        if (decide) begin
          active <= 1'b0;
        end
      end

      if (pick) begin
        path_busy <= 1'b1;
      end else if ((decide && !window_ok) || beats_done) begin
        path_busy <= 1'b0;
      end
    end
  end

  assign path_idle = ~path_busy;

  // RING READ

  logic [7:0] ren_q;
  logic [6:0] raddr_q;

  logic ren_gclk;

  ctu_clock_gate u_ren_gate (
    .clk     (clk),
    .en      (pick || (active && phase == 3'd3)),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (ren_gclk)
  );

  always_ff @(posedge ren_gclk) begin
    if (rst) begin
      ren_q <= '0;
    end else if (pick) begin
      ren_q <= 8'(1) << pick_ch;
    end else begin
      ren_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raddr_q <= '0;
    end else if (pick) begin
      raddr_q <= pick_rec[6:0];
    end else if (active && phase <= 3'd2) begin
      raddr_q <= raddr_q + 7'd1;
    end
  end

  assign ring_ren = ren_q;
  assign ring_raddr = raddr_q;

  // PAIR AND CENTRE MUXES

  // pair_q has no reset term of its own, to keep it out of the ring read path.
  // It is cleared through the two selects, which are 0 during reset. Its gate
  // opens only while a window is fetched, since the centre register reads it
  // from phase 2 to 5 alone.
  logic        pair_even;
  logic        pair_odd;
  logic [63:0] pair_q [4];
  logic [63:0] centre_q;
  logic [47:0] prev_q;
  logic        centre_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_even <= 1'b0;
      pair_odd <= 1'b0;
    end else if (pick) begin
      pair_even <= ~pick_ch[0];
      pair_odd <= pick_ch[0];
    end
  end

  logic pair_gclk;

  ctu_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (pair_gclk)
  );

  always_ff @(posedge pair_gclk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_q[pair] <= ({64{pair_even}} & ring_rdata[128*pair +: 64])
                    | ({64{pair_odd}} & ring_rdata[128*pair+64 +: 64]);
    end
  end

  assign centre_load = active & (phase >= 3'd2) & (phase <= 3'd5);

  logic centre_gclk;

  ctu_clock_gate u_centre_gate (
    .clk     (clk),
    .en      (centre_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (centre_gclk)
  );

  // The centre register is read only from phase 3 on, and prev_q only from
  // phase 4, each after its load for the current window.
  always_ff @(posedge centre_gclk) begin
    centre_q <= pair_q[ev_ch[2:1]];
    prev_q <= centre_q[47:0];
  end

  // AGE AND TAG CHECKS

  logic        age_bad;
  logic        tags_ok;
  logic [15:0] exp_tag;
  logic        tag_match;
  logic        tag_check;

  assign tag_match = centre_q[63:48] == exp_tag;
  assign tag_check = active & (phase >= 3'd3);
  assign window_ok = ~age_bad & tags_ok & tag_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_bad <= 1'b0;
      tags_ok <= 1'b0;
    end else begin
      if (active && phase == 3'd0) begin
        age_bad <= ((coarse_now - ev_coarse) > AGE_LIMIT) | (ev_epoch != epoch_now);
      end

      if (pick) begin
        tags_ok <= 1'b1;
      end else if (tag_check) begin
        tags_ok <= tags_ok & tag_match;
      end
    end
  end

  logic tag_gclk;

  ctu_clock_gate u_tag_gate (
    .clk     (clk),
    .en      ((active && phase == 3'd2) || tag_check),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    if (rst) begin
      exp_tag <= '0;
    end else if (active && phase == 3'd2) begin
      exp_tag <= ev_coarse;
    end else begin
      exp_tag <= exp_tag + 16'd1;
    end
  end

  // ALIGNMENT AND BASELINE

  logic [11:0] span [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      span[i] = prev_q[12*i +: 12];
      span[i+4] = centre_q[12*i +: 12];
    end
    for (int j = 0; j < 5; j++) begin
      align_x[13*j +: 13] = {1'b0, span[3'(ev_offset) + 3'(j)]} - {1'b0, ev_base};
    end
  end

  assign align_valid = active & (phase >= 3'd4);
  assign align_index = 2'(phase - 3'd4);

  // OUTCOME

  logic start_q;
  logic drop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      start_q <= decide & window_ok;
      drop_q <= decide & ~window_ok;
    end
  end

  assign win_start = start_q;
  assign win_ch = ev_ch;
  assign win_bank = ev_bank;
  assign win_coarse = ev_coarse;
  assign win_offset = ev_offset;
  assign win_pileup = ev_rec[30];
  assign fetch_drop = drop_q;
  assign retire_valid = drop_q;
  assign retire_bank = ev_bank;

endmodule
