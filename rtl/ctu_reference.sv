// Reference store of the 12-bit tops, prefetch, folding write-back and the sharing of the reference memory ports.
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
  output logic         points_done,    // the write-back has read its last held pair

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

  // WORD MAP

  // Point k has bits 31:20 at T[12k +: 12] in the channel's words 0 to 5 and
  // bits 19:0 at L[20k +: 20] in words 6 to 15, so points straddle words.

  // Low words that must have landed before pair p is folded
  function automatic logic [3:0] pair_lows(input logic [3:0] pair);
    return 4'((10'(pair) * 10'd40 + 10'd39) >> 6) + 4'd1;
  endfunction

  // Write order of a group of 8 pairs: L0 T0 L1 L2 T1 L3 T2 L4
  function automatic logic write_top(input logic [2:0] position);
    return position == 3'd1 || position == 3'd4 || position == 3'd6;
  endfunction

  function automatic logic [3:0] write_word(input logic [3:0] index);
    logic [3:0] word;
    case (index[2:0])
      3'd0: word = 4'd0;
      3'd1: word = 4'd0;
      3'd2: word = 4'd1;
      3'd3: word = 4'd2;
      3'd4: word = 4'd1;
      3'd5: word = 4'd3;
      3'd6: word = 4'd2;
      default: word = 4'd4;
    endcase
    if (index[3]) begin
      word = word + (write_top(index[2:0]) ? 4'd3 : 4'd5);
    end
    return word;
  endfunction

  function automatic logic [4:0] write_pairs(input logic [3:0] index);
    return {1'b0, index[3], 3'd0} + ((index[2:0] == 3'd7) ? 5'd8 : 5'(index[2:0]) + 5'd2);
  endfunction

  // WRITE-BACK STATE

  logic        wb_active;
  logic        wb_slot;
  logic [2:0]  wb_channel;
  logic [3:0]  wb_offset;
  logic [15:0] wb_gain;
  logic [3:0]  wb_shift;
  logic [3:0]  low_issued;         // low words read
  logic [3:0]  low_landed;
  logic [4:0]  pair_issued;
  logic [4:0]  pair_landed;
  logic [3:0]  write_index;
  logic        write_started;
  logic [2:0]  tops_written;
  logic        hold_slot_q;
  logic [1:0]  held;

  logic        low_want;
  logic        low_go;
  logic        pair_go;
  logic        write_want;
  logic        write_go;
  logic        write_last;
  logic        write_is_top;
  logic [3:0]  write_word_index;
  logic [3:0]  low_word;
  logic [2:0]  low_channel;

  // UPDATE START

  // Above 8 lanes an update can arrive while the write-back before it still
  // writes. It then waits, and starts in the cycle of that one's last write.
  logic update_start;

  if (ctu_pkg::MAC_LANES > 8) begin : g_update_wait
    logic update_wait;

    assign update_start = (update_go || update_wait) && (!wb_active || write_go && write_last);

    always_ff @(posedge clk) begin
      if (rst) begin
        update_wait <= 1'b0;
      end else if (update_start) begin
        update_wait <= 1'b0;
      end else if (update_go) begin
        update_wait <= 1'b1;
      end
    end
  end else begin : g_no_update_wait
    assign update_start = update_go;
  end

  // The first low word is read in the cycle of update_start itself.
  assign low_want = update_start || (wb_active && low_issued != 4'd10);
  assign low_word = update_start ? 4'd0 : low_issued;
  assign low_channel = update_start ? update_channel : wb_channel;

  assign pair_go = wb_active && !pair_issued[4] && low_landed >= pair_lows(pair_issued[3:0]);
  assign points_done = pair_go && pair_issued[3:0] == 4'd15;
  assign write_want = wb_active && pair_landed >= write_pairs(write_index);
  assign write_last = write_index == 4'd15;
  assign write_is_top = write_top(write_index[2:0]);
  assign write_word_index = write_word(write_index);

  // PREFETCH SEQUENCE

  logic [1:0] fetch_pending;
  logic [2:0] fetch_ch [2];
  logic       pf_slot;
  logic [2:0] pf_word;
  logic       pf_bypass;
  logic       pf_active;
  logic [2:0] pf_channel;
  logic       pf_clear;
  logic       pf_want;
  logic       pf_go;
  logic [2:0] words [2];

  // A window start is served in its own clock when no prefetch is queued.
  assign pf_bypass = fetch_start && fetch_slot == pf_slot && !fetch_pending[pf_slot];
  assign pf_active = fetch_pending[pf_slot] || pf_bypass;
  assign pf_channel = fetch_pending[pf_slot] ? fetch_ch[pf_slot] : fetch_channel;

  // The write-back folds the new tops into its held store, so a refill of
  // that store follows the write-back's tops writes word by word.
  assign pf_clear = !held[pf_slot] || (wb_active && wb_slot == pf_slot && tops_written > pf_word);
  assign pf_want = pf_active && pf_clear;

  // AHB POINT ACCESS

  // A point takes one or two tops words and one or two low words. The parts
  // are issued in consecutive clocks once started, and a started write runs
  // to its end whatever the request does afterwards.
  logic [4:0] point;
  logic [2:0] channel;
  logic [6:0] top_nibble;
  logic [7:0] low_nibble;
  logic       top_split;
  logic       low_split;

  assign point = ref_addr[4:0];
  assign channel = ref_addr[7:5];
  assign top_nibble = 7'(point) * 7'd3;
  assign low_nibble = 8'(point) * 8'd5;
  assign top_split = top_nibble[3:0] >= 4'd14;
  assign low_split = low_nibble[3:0] >= 4'd12;

  logic       ahb_served;
  logic [5:0] ahb_wait;
  logic       ahb_open;
  logic       ahb_urgent;
  logic       ahb_active;
  logic [1:0] ahb_part;
  logic [1:0] part;
  logic       part_last;
  logic       ahb_blocked;
  logic       ahb_read_start;
  logic       ahb_write_start;
  logic       ahb_read_issue;
  logic       ahb_write_issue;
  logic       ahb_read_urgent;

  assign ahb_open = ref_req && !ahb_served;
  assign ahb_urgent = ahb_wait >= 6'd32;
  assign part = ahb_active ? ahb_part : 2'd0;
  assign part_last = part == 2'd3 || (part == 2'd2 && !low_split);

  // A read must not see a write-back of its channel that has written some
  // words and not others, and no write-back write falls between its parts.
  assign ahb_blocked = wb_active && write_started && wb_channel == channel;
  assign ahb_read_start = ahb_open && !ref_write && !ahb_blocked
                          && (ahb_urgent || (!low_want && !pf_want && !write_want));
  assign ahb_write_start = ahb_open && ref_write && (ahb_urgent || !write_want);
  assign ahb_read_issue = ahb_read_start || (ahb_active && !ref_write);
  assign ahb_write_issue = ahb_write_start || (ahb_active && ref_write);

  // A read that is not urgent yields to the write-back's writes as well, so
  // the write enable does not wait for the prefetch arbitration.
  assign ahb_read_urgent = ahb_open && !ref_write && !ahb_blocked && ahb_urgent;

  assign low_go = low_want && !ahb_read_issue;
  assign pf_go = pf_want && !ahb_read_issue && !low_want;
  assign write_go = write_want && !ahb_write_issue && !ahb_read_urgent && !(ahb_active && !ref_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_served <= 1'b0;
      ahb_wait <= '0;
      ahb_active <= 1'b0;
      ahb_part <= '0;
    end else begin
      if (!ref_req) begin
        ahb_served <= 1'b0;
      end else if (ahb_read_start || ahb_write_start) begin
        ahb_served <= 1'b1;
      end
      if (!ahb_open || ahb_read_start || ahb_write_start) begin
        ahb_wait <= '0;
      end else if (!ahb_urgent) begin
        ahb_wait <= ahb_wait + 6'd1;
      end
      if (ahb_read_issue || ahb_write_issue) begin
        ahb_active <= !part_last;
        ahb_part <= (part == 2'd0 && !top_split) ? 2'd2 : part + 2'd1;
      end
    end
  end

  // Part geometry: word, nibble masks in the word and in the point, and the
  // rotation between them modulo 8 nibbles
  function automatic logic [6:0] part_address(input logic [1:0] index, input logic [2:0] ch,
                                              input logic [6:0] top_start, input logic [7:0] low_start);
    logic [3:0] word;
    word = index[1] ? 4'd6 + low_start[7:4] : {1'b0, top_start[6:4]};
    return {ch, word + 4'(index[0])};
  endfunction

  function automatic logic [15:0] part_word_mask(input logic [1:0] index, input logic [6:0] top_start,
                                                 input logic [7:0] low_start);
    logic [4:0]  first;
    logic [4:0]  last;
    logic [15:0] mask;
    first = index[1] ? {1'b0, low_start[3:0]} : {1'b0, top_start[3:0]};
    last = first + (index[1] ? 5'd4 : 5'd2);
    for (int i = 0; i < 16; i++) begin
      mask[i] = index[0] ? 5'(i + 16) <= last : 5'(i) >= first && 5'(i) <= last;
    end
    return mask;
  endfunction

  function automatic logic [7:0] part_point_mask(input logic [1:0] index, input logic [6:0] top_start,
                                                 input logic [7:0] low_start);
    logic [4:0] first;
    logic [4:0] nibble;
    logic [7:0] mask;
    first = index[1] ? {1'b0, low_start[3:0]} : {1'b0, top_start[3:0]};
    for (int n = 0; n < 8; n++) begin
      if (index[1]) begin
        nibble = first + 5'(n);
        mask[n] = n < 5 && nibble[4] == index[0];
      end else begin
        nibble = first + 5'(n) - 5'd5;
        mask[n] = n >= 5 && nibble[4] == index[0];
      end
    end
    return mask;
  endfunction

  function automatic logic [2:0] part_rotation(input logic [1:0] index, input logic [6:0] top_start,
                                               input logic [7:0] low_start);
    return index[1] ? low_start[2:0] : top_start[2:0] + 3'd3;
  endfunction

  // READ PORT

  logic       rd_fetch;
  logic       rd_slot;
  logic [2:0] rd_word;
  logic       rd_low;
  logic [3:0] rd_low_word;
  logic       rd_ahb;
  logic       rd_last;
  logic [1:0] rd_part;

  assign refram_ren = ahb_read_issue || low_go || pf_go;
  assign refram_raddr = ahb_read_issue ? part_address(part, channel, top_nibble, low_nibble)
                      : low_go ? {low_channel, 4'd6 + low_word}
                      : {pf_channel, 1'b0, pf_word};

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
      rd_low <= 1'b0;
      rd_low_word <= '0;
      rd_ahb <= 1'b0;
      rd_last <= 1'b0;
      rd_part <= '0;
      ref_done <= 1'b0;
    end else begin
      if (pf_go) begin
        if (pf_word == 3'd5) begin
          fetch_pending[pf_slot] <= 1'b0;
          pf_slot <= !pf_slot;
          pf_word <= '0;
        end else begin
          pf_word <= pf_word + 3'd1;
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
          words[s] <= words[s] + 3'd1;
        end
      end
      rd_fetch <= pf_go;
      rd_slot <= pf_slot;
      rd_word <= pf_word;
      rd_low <= low_go;
      rd_low_word <= low_word;
      rd_ahb <= ahb_read_issue;
      rd_last <= part_last;
      rd_part <= part;
      ref_done <= (rd_ahb && rd_last) || (ahb_write_issue && part_last);
    end
  end

  // AHB READ ASSEMBLY

  // A part covers at most five nibbles of its word, so nibbles i and i + 8
  // are never both in it. Folding the word to 32 bits first leaves a rotation
  // modulo 8 nibbles.
  logic [15:0] rd_word_mask;
  logic [7:0]  rd_point_mask;
  logic [2:0]  rd_rotation;
  logic [31:0] rd_folded;
  logic [63:0] rd_twice;
  logic [31:0] rd_point;

  assign rd_word_mask = part_word_mask(rd_part, top_nibble, low_nibble);
  assign rd_point_mask = part_point_mask(rd_part, top_nibble, low_nibble);
  assign rd_rotation = part_rotation(rd_part, top_nibble, low_nibble);

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      rd_folded[4*q +: 4] = rd_word_mask[q + 8] ? refram_rdata[32 + 4*q +: 4] : refram_rdata[4*q +: 4];
    end
  end

  assign rd_twice = {rd_folded, rd_folded};
  assign rd_point = rd_twice[4*rd_rotation +: 32];

  // The read data is taken only with ref_done, after the last part landed.
  for (genvar n = 0; n < 8; n++) begin : g_rdata
    logic       gclk;
    logic [3:0] nibble_q;

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (rd_ahb && rd_point_mask[n]),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      nibble_q <= rd_point[4*n +: 4];
    end

    assign ref_rdata[4*n +: 4] = nibble_q;
  end

  // REFERENCE STORES

  // Each store bit is loaded by the prefetch of its word or by the fold of
  // its pair of points, so the flops are grouped where word and pair fields
  // overlap. A store bit is read by the correlator only once counted in
  // view_words, and by the write-back only after the prefetch of its event,
  // so the store needs no reset.
  logic [383:0] store [2];
  logic         result_valid;
  logic [3:0]   result_pair;
  logic [31:0]  new_point [2];
  logic [23:0]  result_top;
  logic [39:0]  result_low;

  assign result_top = {new_point[1][31:20], new_point[0][31:20]};
  assign result_low = {new_point[1][19:0], new_point[0][19:0]};

  for (genvar s = 0; s < 2; s++) begin : g_store
    for (genvar w = 0; w < 6; w++) begin : g_word
      for (genvar f = 0; f < 16; f++) begin : g_pair
        localparam int LOW = (64 * w > 24 * f) ? 64 * w : 24 * f;
        localparam int HIGH = (64 * w + 64 < 24 * f + 24) ? 64 * w + 64 : 24 * f + 24;

        if (HIGH > LOW) begin : g_field
          logic                gclk;
          logic                load;
          logic [HIGH-LOW-1:0] field_q;

          assign load = rd_fetch && rd_slot == 1'(s) && rd_word == 3'(w);

          ctu_clock_gate u_gate (
            .clk     (clk),
            .en      (load || (result_valid && wb_slot == 1'(s) && result_pair == 4'(f))),
            .rst     (1'b0),
            .test_en (test_en),
            .gclk    (gclk)
          );

          always_ff @(posedge gclk) begin
            field_q <= load ? refram_rdata[LOW - 64 * w +: HIGH - LOW] : result_top[LOW - 24 * f +: HIGH - LOW];
          end

          assign store[s][LOW +: HIGH - LOW] = field_q;
        end
      end
    end
  end

  assign view_top = store[view_slot];

  // Points 2i and 2i + 1 are usable once view_words exceeds i.
  always_comb begin
    case (words[view_slot])
      3'd0: view_words = 5'd0;
      3'd1: view_words = 5'd2;
      3'd2: view_words = 5'd5;
      3'd3: view_words = 5'd8;
      3'd4: view_words = 5'd10;
      3'd5: view_words = 5'd13;
      default: view_words = 5'd16;
    endcase
  end

  // LOW BUFFER

  // The write-back reads the channel's low words into this buffer, folds in
  // place and writes from it, one write-back at a time.
  logic [639:0] low_q;

  for (genvar v = 0; v < 10; v++) begin : g_low
    for (genvar f = 0; f < 16; f++) begin : g_pair
      localparam int LOW = (64 * v > 40 * f) ? 64 * v : 40 * f;
      localparam int HIGH = (64 * v + 64 < 40 * f + 40) ? 64 * v + 64 : 40 * f + 40;

      if (HIGH > LOW) begin : g_field
        logic                gclk;
        logic                load;
        logic [HIGH-LOW-1:0] field_q;

        assign load = rd_low && rd_low_word == 4'(v);

        ctu_clock_gate u_gate (
          .clk     (clk),
          .en      (load || (result_valid && result_pair == 4'(f))),
          .rst     (1'b0),
          .test_en (test_en),
          .gclk    (gclk)
        );

        always_ff @(posedge gclk) begin
          field_q <= load ? refram_rdata[LOW - 64 * v +: HIGH - LOW] : result_low[LOW - 40 * f +: HIGH - LOW];
        end

        assign low_q[LOW +: HIGH - LOW] = field_q;
      end
    end
  end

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

  assign update_busy = wb_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      hold_slot_q <= 1'b0;
      wb_active <= 1'b0;
      wb_slot <= 1'b0;
      wb_channel <= '0;
      update_done <= 1'b0;
      update_done_channel <= '0;
    end else begin
      if (hold_valid) begin
        hold_slot_q <= hold_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (hold_valid && hold_slot == 1'(s)) begin
          held[s] <= 1'b1;
        end else if ((update_drop && hold_slot_q == 1'(s))
                     || (write_go && write_last && wb_slot == 1'(s))) begin
          held[s] <= 1'b0;
        end
      end
      if (update_start) begin
        wb_active <= 1'b1;
        wb_slot <= hold_slot_q;
        wb_channel <= update_channel;
      end else if (write_go && write_last) begin
        wb_active <= 1'b0;
      end
      update_done <= write_go && write_last;
      update_done_channel <= wb_channel;
    end
  end

  // Counters of the write-back
  ctu_clock_gate u_step_gate (
    .clk     (clk),
    .en      (update_start || wb_active),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      low_issued <= '0;
      low_landed <= '0;
      pair_issued <= '0;
      pair_landed <= '0;
      write_index <= '0;
      write_started <= 1'b0;
      tops_written <= '0;
    end else if (update_start) begin
      low_issued <= 4'(low_go);
      low_landed <= '0;
      pair_issued <= '0;
      pair_landed <= '0;
      write_index <= '0;
      write_started <= 1'b0;
      tops_written <= '0;
    end else begin
      if (low_go) begin
        low_issued <= low_issued + 4'd1;
      end
      if (rd_low) begin
        low_landed <= low_landed + 4'd1;
      end
      if (pair_go) begin
        pair_issued <= pair_issued + 5'd1;
      end
      if (result_valid) begin
        pair_landed <= pair_landed + 5'd1;
      end
      if (write_go) begin
        write_index <= write_index + 4'd1;
        write_started <= 1'b1;
      end
      if (write_go && write_is_top) begin
        tops_written <= tops_written + 3'd1;
      end
    end
  end

  // The word of the next write is kept one-hot, so that the write data
  // multiplexer is selected from flops and not through the index decode.
  logic [5:0] select_top [2];
  logic [9:0] select_low;
  logic [3:0] next_index;
  logic       next_slot;
  logic       next_top;
  logic [3:0] next_word;

  assign next_index = update_start ? 4'd0 : write_index + 4'd1;
  assign next_slot = update_start ? hold_slot_q : wb_slot;
  assign next_top = write_top(next_index[2:0]);
  assign next_word = write_word(next_index);

  always_ff @(posedge step_clk) begin
    if (rst) begin
      select_top[0] <= '0;
      select_top[1] <= '0;
      select_low <= '0;
    end else if (update_start || write_go) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 6; w++) begin
          select_top[s][w] <= next_top && next_slot == 1'(s) && next_word == 4'(w);
        end
      end
      for (int v = 0; v < 10; v++) begin
        select_low[v] <= !next_top && next_word == 4'(v);
      end
    end
  end

  // Gain, weight and offset of the event
  ctu_clock_gate u_factor_gate (
    .clk     (clk),
    .en      (update_start),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    wb_gain <= update_gain;
    wb_shift <= update_shift;
    wb_offset <= update_offset;
  end

  // UPDATE PIPELINE

  logic        wb_clk;
  logic        s0_valid;
  logic [3:0]  s0_pair;
  logic [11:0] s0_point [2];
  logic [23:0] s0_top;
  logic [39:0] s0_low;
  logic [15:0] s0_gain;
  logic [3:0]  s0_shift;
  logic [4:0]  ctl_valid;
  logic [3:0]  ctl_pair [5];
  logic [5:0]  point_index;
  logic [11:0] pair_point [2];

  assign point_index = 6'(wb_offset) + {1'b0, pair_issued[3:0], 1'b0};

  ctu_clock_gate u_wb_gate (
    .clk     (clk),
    .en      (pair_go || s0_valid || ctl_valid != '0),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s0_pair <= '0;
      ctl_valid <= '0;
      for (int stage = 0; stage < 5; stage++) begin
        ctl_pair[stage] <= '0;
      end
    end else begin
      s0_valid <= pair_go;
      s0_pair <= pair_issued[3:0];
      ctl_valid <= {ctl_valid[3:0], s0_valid};
      ctl_pair[0] <= s0_pair;
      for (int stage = 1; stage < 5; stage++) begin
        ctl_pair[stage] <= ctl_pair[stage-1];
      end
    end
  end

  always_comb begin
    pair_point[0] = update_point[0];
    pair_point[1] = update_point[1];
    for (int k = 1; k < 39; k++) begin
      if (point_index == 6'(k)) begin
        pair_point[0] = update_point[k];
        pair_point[1] = update_point[k+1];
      end
    end
  end

  // The operands carry no reset. Their results land only under ctl_valid,
  // which follows s0_valid.
  always_ff @(posedge wb_clk) begin
    s0_point[0] <= pair_point[0];
    s0_point[1] <= pair_point[1];
    s0_top <= store[wb_slot][24*pair_issued[3:0] +: 24];
    s0_low <= low_q[40*pair_issued[3:0] +: 40];
    s0_gain <= wb_gain;
    s0_shift <= wb_shift;
  end

  for (genvar h = 0; h < 2; h++) begin : g_update
    ctu_ref_update u_update (
      .clk     (wb_clk),
      .point   (s0_point[h]),
      .ref_in  ({s0_top[12*h +: 12], s0_low[20*h +: 20]}),
      .gain    (s0_gain),
      .shift   (s0_shift),
      .ref_out (new_point[h])
    );
  end

  assign result_valid = ctl_valid[4];
  assign result_pair = ctl_pair[4];

  // WRITE PORT

  logic [63:0] wb_data;
  logic [6:0]  wb_addr;
  logic [15:0] ahb_word_mask;
  logic [63:0] ahb_twice;
  logic [31:0] ahb_point;

  assign wb_addr = {wb_channel, write_is_top ? write_word_index : 4'd6 + write_word_index};
  always_comb begin
    wb_data = '0;
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 6; w++) begin
        wb_data = wb_data | ({64{select_top[s][w]}} & store[s][64*w +: 64]);
      end
    end
    for (int v = 0; v < 10; v++) begin
      wb_data = wb_data | ({64{select_low[v]}} & low_q[64*v +: 64]);
    end
  end

  // Nibble n of the point goes to every word nibble i with i = n + rotation
  // modulo 8, and the mask keeps the part's own.
  assign ahb_word_mask = part_word_mask(part, top_nibble, low_nibble);
  assign ahb_twice = {ref_wdata, ref_wdata};
  assign ahb_point = ahb_twice[32 - 4*part_rotation(part, top_nibble, low_nibble) +: 32];

  assign refram_wen = ahb_write_issue || write_go;
  assign refram_waddr = ahb_write_issue ? part_address(part, channel, top_nibble, low_nibble) : wb_addr;
  assign refram_wdata = ahb_write_issue ? {ahb_point, ahb_point} : wb_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      refram_wmask[4*i +: 4] = (ahb_write_issue && !ahb_word_mask[i]) ? 4'h0 : 4'hF;
    end
  end

endmodule
