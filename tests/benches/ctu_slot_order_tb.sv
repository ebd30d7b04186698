// Correlator, reference store and fold guard run back to back against a model of the lag sums.
`timescale 1ns/1ps
module ctu_slot_order_tb;

  localparam int LANES = ctu_pkg::MAC_LANES;

  // SETTINGS
  int events_total;
  int fold_every;         // 0 no event folds, 1 every event, N every Nth
  int one_channel;
  int extreme;
  int grant_gap;
  int window_delay;
  int no_guard;
  int ahb;
  int trace;

  initial begin
    if (!$value$plusargs("events=%d", events_total)) events_total = 60;
    if (!$value$plusargs("fold_every=%d", fold_every)) fold_every = 0;
    if (!$value$plusargs("one_channel=%d", one_channel)) one_channel = 0;
    if (!$value$plusargs("extreme=%d", extreme)) extreme = 0;
    if (!$value$plusargs("grant_gap=%d", grant_gap)) grant_gap = 18;
    if (!$value$plusargs("window_delay=%d", window_delay)) window_delay = 12;
    if (!$value$plusargs("no_guard=%d", no_guard)) no_guard = 0;
    if (!$value$plusargs("ahb=%d", ahb)) ahb = 0;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
  end

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE MEMORY
  logic        refram_wen;
  logic [6:0]  refram_waddr;
  logic [63:0] refram_wdata;
  logic [63:0] refram_wmask;
  logic        refram_ren;
  logic [6:0]  refram_raddr;
  logic [63:0] refram_rdata;
  logic [63:0] memory [128];

  always @(posedge clk) begin
    if (refram_ren) begin
      refram_rdata <= memory[refram_raddr];
    end
    if (refram_wen) begin
      memory[refram_waddr] <= (memory[refram_waddr] & ~refram_wmask) | (refram_wdata & refram_wmask);
    end
  end

  function automatic logic signed [11:0] reference_top(input int channel, input int k);
    logic [383:0] tops;
    for (int w = 0; w < 6; w++) begin
      tops[64*w +: 64] = memory[16 * channel + w];
    end
    return $signed(tops[12*k +: 12]);
  endfunction

  // EVENT SOURCE
  logic       run_cut;
  logic       end_cut;
  logic [2:0] end_ch;
  int         end_event;
  logic       edge_peak;
  logic       folds;
  logic       update_busy;
  logic       update_done;
  logic [2:0] update_done_channel;
  logic       peak_valid;
  logic [3:0] peak_lag;
  int next_event = 0;
  int grant_wait = 0;
  logic [7:0] channel_busy;        // a folding event's channel waits for its write-back
  logic       assign_slot;
  logic [1:0] slot_used;
  logic [1:0] slot_complete;
  logic [1:0] slot_cut;
  logic [2:0] slot_ch [2];
  int         slot_event [2];
  int         complete_count [2];
  logic [479:0] slot_points [2];
  logic       win_start;
  logic [2:0] win_ch;
  logic       window_done;
  logic       run_slot;
  logic       next_slot;
  logic       corr_ready;
  logic       corr_start;

  function automatic int event_channel(input int index);
    return one_channel ? 0 : index % 8;
  endfunction

  function automatic bit event_cut(input int index);
    return fold_every != 0 && index % fold_every == 0;
  endfunction

  assign win_ch = 3'(event_channel(next_event));
  assign win_start = !rst && next_event < events_total && !slot_used[assign_slot] && grant_wait == 0
                     && !channel_busy[win_ch];

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_slot <= 1'b0;
      slot_used <= '0;
      slot_complete <= '0;
      grant_wait <= 0;
      channel_busy <= '0;
    end else begin
      if (grant_wait > 0) begin
        grant_wait <= grant_wait - 1;
      end
      if (win_start) begin
        logic [479:0] points;
        assign_slot <= !assign_slot;
        slot_used[assign_slot] <= 1'b1;
        slot_ch[assign_slot] <= win_ch;
        slot_cut[assign_slot] <= event_cut(next_event);
        slot_event[assign_slot] <= next_event;
        complete_count[assign_slot] <= window_delay;
        grant_wait <= grant_gap - 1;
        for (int k = 0; k < 40; k++) begin
          points[12*k +: 12] = extreme ? 12'h800 : 12'($urandom);
        end
        // A folding event gets a clear peak inside the lags, at lag 4.
        if (!extreme && event_cut(next_event)) begin
          for (int k = 0; k < 40; k++) begin
            points[12*k +: 12] = 12'($signed(7'($urandom)));
          end
          for (int k = 0; k < 32; k++) begin
            points[12*(k+4) +: 12] = reference_top(win_ch, k);
          end
        end
        slot_points[assign_slot] <= points;
        next_event <= next_event + 1;
      end
      for (int c = 0; c < 8; c++) begin
        if (win_start && event_cut(next_event) && win_ch == 3'(c)) begin
          channel_busy[c] <= 1'b1;
        end else if (update_done && update_done_channel == 3'(c)
                     || peak_valid && end_cut && edge_peak && end_ch == 3'(c)) begin
          channel_busy[c] <= 1'b0;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_used[s] && !slot_complete[s] && !(win_start && assign_slot == 1'(s))) begin
          if (complete_count[s] <= 1) begin
            slot_complete[s] <= 1'b1;
          end else begin
            complete_count[s] <= complete_count[s] - 1;
          end
        end
        if (window_done && run_slot == 1'(s)) begin
          slot_used[s] <= 1'b0;
          slot_complete[s] <= 1'b0;
        end
      end
    end
  end

  // CORRELATION START
  assign corr_start = corr_ready && slot_complete[next_slot] && slot_used[next_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= 1'b0;
      run_slot <= 1'b0;
    end else if (corr_start) begin
      next_slot <= !next_slot;
      run_slot <= next_slot;
    end
  end

  // CORRELATOR AND REFERENCE
  logic [383:0] view_top;
  logic [4:0]   view_words;
  logic         finish_wait;
  logic [31:0]  peak_minus;
  logic [31:0]  peak_value;
  logic [31:0]  peak_plus;

  ctu_correlator u_corr (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .start       (corr_start),
    .ready       (corr_ready),
    .points      (slot_points[run_slot]),
    .ref_top     (view_top),
    .ref_words   (view_words),
    .finish_wait (finish_wait),
    .window_done (window_done),
    .peak_valid  (peak_valid),
    .peak_lag    (peak_lag),
    .peak_minus  (peak_minus),
    .peak_value  (peak_value),
    .peak_plus   (peak_plus)
  );

  logic       ref_done;
  logic [31:0] ref_rdata;

  assign run_cut = slot_cut[run_slot];
  assign edge_peak = peak_lag == 4'd0 || peak_lag == 4'd8;
  assign folds = end_cut && !edge_peak;

  always_ff @(posedge clk) begin
    if (window_done) begin
      end_cut <= run_cut;
      end_ch <= slot_ch[run_slot];
      end_event <= slot_event[run_slot];
    end
  end

  ctu_reference u_ref (
    .clk                 (clk),
    .rst                 (rst),
    .test_en             (1'b0),
    .fetch_start         (win_start),
    .fetch_slot          (assign_slot),
    .fetch_channel       (win_ch),
    .view_slot           (run_slot),
    .view_top            (view_top),
    .view_words          (view_words),
    .hold_valid          (window_done && run_cut),
    .hold_slot           (run_slot),
    .hold_points         (slot_points[run_slot]),
    .update_go           (peak_valid && folds),
    .update_drop         (peak_valid && end_cut && edge_peak),
    .update_channel      (end_ch),
    .update_gain         (16'h0100),
    .update_offset       (4'd4),
    .update_shift        (4'd6),
    .update_busy         (update_busy),
    .update_done         (update_done),
    .update_done_channel (update_done_channel),
    .ref_req             (ref_req),
    .ref_write           (1'b0),
    .ref_addr            (ref_addr),
    .ref_wdata           (32'd0),
    .ref_done            (ref_done),
    .ref_rdata           (ref_rdata),
    .refram_wen          (refram_wen),
    .refram_waddr        (refram_waddr),
    .refram_wdata        (refram_wdata),
    .refram_wmask        (refram_wmask),
    .refram_ren          (refram_ren),
    .refram_raddr        (refram_raddr),
    .refram_rdata        (refram_rdata)
  );

  // FOLD GUARD, as the engine builds it above 8 lanes
  logic fold_pending;
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_pending <= 1'b0;
    end else if (window_done && run_cut) begin
      fold_pending <= 1'b1;
    end else if (u_ref.points_done || peak_valid && end_cut && edge_peak) begin
      fold_pending <= 1'b0;
    end
  end
  assign finish_wait = LANES > 8 && !no_guard ? fold_pending && run_cut : 1'b0;

  // AHB READS
  // With +ahb=1 a read of a random point is always asked for again one
  // clock after the last one ended, the heaviest load the port can take.
  logic       ref_req;
  logic [7:0] ref_addr;

  always_ff @(posedge clk) begin
    if (rst || !ahb) begin
      ref_req <= 1'b0;
      ref_addr <= '0;
    end else if (ref_done) begin
      ref_req <= 1'b0;
    end else if (!ref_req) begin
      ref_req <= 1'b1;
      ref_addr <= 8'($urandom);
    end
  end

  // CHECKS
  longint expected [$][9];
  logic signed [31:0] got [9];
  int     got_count = 0;
  int     errors = 0;
  int     checked = 0;
  int     folds_done = 0;
  int     drops = 0;
  int     overlaps = 0;
  longint done_cycles [$];
  longint fold_done_cycles [$];
  int     waits = 0;
  int     held_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_corr.active && !u_corr.issue) begin
        waits++;
      end
      if (u_corr.active && u_corr.last_slot && finish_wait) begin
        held_cycles++;
      end
      if (trace && next_event <= trace + 1) begin
        if (u_corr.issue && u_corr.last_slot) $display("TRACE %0d last issue", cycle);
        if (u_corr.issue && u_corr.lag == 0 && (u_corr.tail || !u_corr.TAIL && u_corr.group == 0))
          $display("TRACE %0d first issue", cycle);
        if (corr_start) $display("TRACE %0d correlation start", cycle);
        if (window_done) $display("TRACE %0d window_done", cycle);
        if (peak_valid) $display("TRACE %0d peak_valid, update_go %0d", cycle, folds);
        if (u_ref.pair_go) $display("TRACE %0d pair %0d read of the held points", cycle, u_ref.pair_issued);
        if (u_ref.write_go) $display("TRACE %0d write-back write %0d", cycle, u_ref.write_index);
        if (update_done) $display("TRACE %0d update_done", cycle);
        if (u_ref.pf_go) $display("TRACE %0d prefetch slot %0d word %0d", cycle, u_ref.pf_slot, u_ref.pf_word);
      end
      if (u_corr.c_valid) begin
        got[u_corr.c_lag] = u_corr.c_value;
        got_count++;
      end
      if (peak_valid && end_cut && edge_peak) begin
        drops++;
      end
      if (u_ref.update_start && u_ref.wb_active && !(u_ref.write_go && u_ref.write_last)) begin
        overlaps++;
        $display("ERROR cycle %0d: a write-back starts while the previous one is busy", cycle);
        errors++;
      end
      if (update_done) begin
        folds_done++;
        fold_done_cycles.push_back(cycle);
      end
      if (window_done) begin
        longint sums [9];
        int ch;
        logic [479:0] points;
        ch = slot_ch[run_slot];
        points = slot_points[run_slot];
        done_cycles.push_back(cycle);
        for (int w = 0; w < 6; w++) begin
          if (view_top[64*w +: 64] !== memory[16 * ch + w]) begin
            $display("ERROR cycle %0d event %0d: store word %0d differs from the memory of channel %0d",
                     cycle, slot_event[run_slot], w, ch);
            errors++;
          end
        end
        for (int lag = 0; lag < 9; lag++) begin
          sums[lag] = 0;
          for (int k = 0; k < 32; k++) begin
            sums[lag] += longint'($signed(points[12*(k+lag) +: 12])) * longint'(reference_top(ch, k));
          end
        end
        expected.push_back(sums);
      end
      if (peak_valid) begin
        longint sums [9];
        sums = expected.pop_front();
        if (got_count != 9) begin
          $display("ERROR cycle %0d: %0d lag sums finished, not 9", cycle, got_count);
          errors++;
        end
        for (int lag = 0; lag < 9; lag++) begin
          if (longint'(got[lag]) != sums[lag]) begin
            $display("ERROR cycle %0d event %0d: lag %0d sum %0d, expected %0d", cycle, end_event, lag,
                     got[lag], sums[lag]);
            errors++;
          end
        end
        got_count = 0;
        checked++;
      end
    end
  end

  initial begin
    for (int a = 0; a < 128; a++) begin
      memory[a] = extreme ? 64'h8008008008008008 : {$urandom, $urandom};
    end
    if (extreme) begin
      // Every top -2048: word w's 12-bit fields start at bit 64w mod 12.
      logic [383:0] tops;
      for (int k = 0; k < 32; k++) tops[12*k +: 12] = 12'h800;
      for (int c = 0; c < 8; c++) for (int w = 0; w < 6; w++) memory[16*c + w] = tops[64*w +: 64];
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (checked == events_total || cycle > 200 * events_total + 1000);
    repeat (40) @(posedge clk);
    begin
      real mean;
      longint low;
      longint high;
      int skip;
      skip = done_cycles.size() > 12 ? 4 : 0;
      low = 1 << 30;
      high = 0;
      for (int i = skip + 1; i < done_cycles.size(); i++) begin
        longint gap;
        gap = done_cycles[i] - done_cycles[i-1];
        low = gap < low ? gap : low;
        high = gap > high ? gap : high;
      end
      mean = real'(done_cycles[done_cycles.size()-1] - done_cycles[skip]) / real'(done_cycles.size() - 1 - skip);
      $display("RESULT lanes %0d fold_every %0d one_channel %0d extreme %0d no_guard %0d ahb %0d: events %0d checked %0d errors %0d",
               LANES, fold_every, one_channel, extreme, no_guard, ahb, events_total, checked, errors);
      $display("RESULT interval mean %.2f min %0d max %0d (limit %.2f), folds %0d, drops %0d, issue waits %0d, held last-slot cycles %0d",
               mean, low, high, 320.0 / LANES, folds_done, drops, waits, held_cycles);
    end
    if (errors != 0 || checked != events_total) begin
      $display("BENCH FAIL with %0d errors, %0d of %0d events checked", errors, checked, events_total);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
