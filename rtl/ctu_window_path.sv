// Core-side window path from the trigger FIFO heads to the interpolated points.
module ctu_window_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic [7:0]   ch_en,
  input  logic [7:0]   tf_empty,
  input  logic [255:0] tf_head,
  output logic [7:0]   tf_pop,
  input  logic [16:0]  coarse_gray,
  output logic [7:0]   ring_ren,
  output logic [6:0]   ring_raddr,
  input  logic [511:0] ring_rdata,
  input  logic         cfg_bank_next,
  output logic         grant,
  output logic [2:0]   grant_ch,
  input  logic [159:0] taps0,
  input  logic [159:0] taps1,
  output logic [7:0]   busy,
  output logic [7:0]   drop_pulse,
  output logic         retire_valid,
  output logic         retire_bank,
  input  logic         done_valid,
  input  logic [2:0]   done_ch,
  input  logic         win_ready,
  output logic         win_start,
  output logic [2:0]   win_ch,
  output logic         win_bank,
  output logic [15:0]  win_coarse,
  output logic [1:0]   win_offset,
  output logic         win_pileup,
  output logic         pts_valid,
  output logic [47:0]  pts_data
);

  // COARSE TIME

  logic [16:0] coarse_sync;
  logic [16:0] coarse_seen;
  logic [16:0] coarse_last;
  logic [15:0] coarse_now;
  logic        epoch_now;

  for (genvar i = 0; i < 17; i++) begin : g_coarse_sync
    ctu_sync_bit #(.STAGES(2)) u_sync (
      .clk (clk),
      .rst (rst),
      .d   (coarse_gray[i]),
      .q   (coarse_sync[i])
    );
  end

  always_comb begin
    coarse_seen[16] = coarse_sync[16];
    for (int i = 0; i < 16; i++) begin
      coarse_seen[i] = ^(coarse_sync[15:0] >> i);
    end
  end

  // A sync changes the epoch and many Gray bits at once, and their copies can
  // land a cycle apart. The core time follows the copy only when two
  // successive samples agree, so it never holds a mix of old and new bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_last <= '0;
      coarse_now <= '0;
      epoch_now <= 1'b0;
    end else begin
      coarse_last <= coarse_seen;
      if (coarse_seen == coarse_last) begin
        {epoch_now, coarse_now} <= coarse_seen;
      end
    end
  end

  // ARBITER

  logic        path_idle;
  logic        pick;
  logic [2:0]  pick_ch;
  logic [31:0] pick_rec;
  logic        fetch_drop;

  ctu_arbiter u_arbiter (
    .clk        (clk),
    .rst        (rst),
    .ch_en      (ch_en),
    .tf_empty   (tf_empty),
    .tf_head    (tf_head),
    .tf_pop     (tf_pop),
    .coarse_now (coarse_now),
    .epoch_now  (epoch_now),
    .win_ready  (win_ready),
    .path_idle  (path_idle),
    .pick       (pick),
    .pick_ch    (pick_ch),
    .pick_rec   (pick_rec),
    .fetch_drop (fetch_drop),
    .fetch_ch   (win_ch),
    .done_valid (done_valid),
    .done_ch    (done_ch),
    .busy       (busy),
    .drop_pulse (drop_pulse)
  );

  // FETCH

  logic        beats_done;
  logic        align_valid;
  logic [1:0]  align_index;
  logic [64:0] align_x;

  ctu_window_fetch u_fetch (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .coarse_now    (coarse_now),
    .epoch_now     (epoch_now),
    .pick          (pick),
    .pick_ch       (pick_ch),
    .pick_rec      (pick_rec),
    .cfg_bank_next (cfg_bank_next),
    .beats_done    (beats_done),
    .path_idle     (path_idle),
    .grant         (grant),
    .grant_ch      (grant_ch),
    .ring_ren      (ring_ren),
    .ring_raddr    (ring_raddr),
    .ring_rdata    (ring_rdata),
    .align_valid   (align_valid),
    .align_index   (align_index),
    .align_x       (align_x),
    .win_start     (win_start),
    .win_ch        (win_ch),
    .win_bank      (win_bank),
    .win_coarse    (win_coarse),
    .win_offset    (win_offset),
    .win_pileup    (win_pileup),
    .fetch_drop    (fetch_drop),
    .retire_valid  (retire_valid),
    .retire_bank   (retire_bank)
  );

  // INTERPOLATOR

  ctu_interpolator u_interp (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .align_valid (align_valid),
    .align_index (align_index),
    .align_x     (align_x),
    .start       (win_start),
    .bank        (win_bank),
    .taps0       (taps0),
    .taps1       (taps1),
    .beats_done  (beats_done),
    .pts_valid   (pts_valid),
    .pts_data    (pts_data)
  );

endmodule
