// Nine-lag correlation of the window against the reference, with peak tracking.
module ctu_correlator (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         start,
  output logic         ready,
  input  logic [479:0] points,        // window of the event in issue, point k at 12*k
  input  logic [383:0] ref_top,       // r12[k] at 12*k
  input  logic [4:0]   ref_words,     // reference words landed so far
  input  logic         finish_wait,   // hold the last slot
  output logic         window_done,
  output logic         peak_valid,
  output logic [3:0]   peak_lag,
  output logic [31:0]  peak_minus,
  output logic [31:0]  peak_value,
  output logic [31:0]  peak_plus
);

  localparam int LANES = ctu_pkg::MAC_LANES;
  localparam int POINTS = 40;
  localparam int FULL = 32 / LANES;                        // groups that fill every lane
  localparam int REST = 32 - FULL * LANES;                 // points after them
  localparam int REST_NEED = (9 * REST + LANES - 1) / LANES;
  localparam int TAIL_SLOTS = REST_NEED > 6 ? 9 : 3 * ((REST_NEED + 2) / 3);
  localparam bit TAIL = REST != 0 && TAIL_SLOTS < 9;
  localparam int BASE = TAIL ? REST : 0;                   // first point of the full groups
  localparam int GROUPS = TAIL ? FULL : (32 + LANES - 1) / LANES;
  localparam int GROUP_W = GROUPS > 1 ? $clog2(GROUPS) : 1;
  localparam bit CARRY = LANES == 8;
  localparam int CLASSES = TAIL ? 3 : 1;

  // Slots run by reference group g and lag L (slot 9 * g + L), and lane j
  // multiplies p[LANES * g + j + L] by r12[LANES * g + j]. The reference
  // operand holds for a group and the samples step by one point a slot.
  // Where the last group would leave many lanes idle, the first REST points
  // go to a tail of TAIL_SLOTS slots instead, issued ahead of the groups,
  // which then start at point BASE: their 9 * REST products in point-major
  // order, TAIL_SLOTS of them to a lane in lane order. Lane j then runs lag (3 * c + s) mod 9 in
  // tail slot s, where c is the lane's class (TAIL_SLOTS * j mod 9) / 3, so
  // the lanes of a class share one lag sum a slot. A lag's first tail add
  // falls in slots 0 to 2 and its second, if any, three slots later, and
  // the last group still finishes the lags in order. Otherwise the lanes
  // past point 31 in the last group hold a zero reference.

  function automatic int lane_class(int lane);
    return TAIL ? (TAIL_SLOTS * lane % 9) / 3 : 0;
  endfunction

  // Tail point of lane j in tail slot s, or -1 where the lane is idle.
  function automatic int tail_point(int lane, int slot);
    return TAIL_SLOTS * lane + slot < 9 * REST ? (TAIL_SLOTS * lane + slot) / 9 : -1;
  endfunction

  // A lane reloads its reference within the tail where its lag wraps.
  function automatic bit reloads(int lane);
    return TAIL && 9 - 3 * lane_class(lane) < TAIL_SLOTS;
  endfunction

  // The lanes of a class pair up in lane order for the first adds.
  function automatic int pair_lane(int pair, int member);
    int base;
    int count;
    base = 0;
    for (int c = 0; c < CLASSES; c++) begin
      count = 0;
      for (int j = 0; j < LANES; j++) begin
        if (lane_class(j) == c) begin
          if (base + count / 2 == pair && count % 2 == member) begin
            return j;
          end
          count++;
        end
      end
      base += (count + 1) / 2;
    end
    return -1;
  endfunction

  function automatic int pair_count();
    int pairs;
    pairs = 0;
    while (pair_lane(pairs, 0) >= 0) begin
      pairs++;
    end
    return pairs;
  endfunction

  function automatic logic [15:0] reload_mask();
    logic [15:0] mask;
    mask = '0;
    for (int j = 0; j < LANES; j++) begin
      mask[j] = reloads(j);
    end
    return mask;
  endfunction

  function automatic logic [31:0] pair_classes();
    logic [31:0] classes;
    classes = '0;
    for (int i = 0; i < 16; i++) begin
      if (pair_lane(i, 0) >= 0) begin
        classes[2*i +: 2] = 2'(lane_class(pair_lane(i, 0)));
      end
    end
    return classes;
  endfunction

  localparam logic [15:0] RELOADS = reload_mask();
  localparam logic [31:0] PAIR_CLASS = pair_classes();

  // CLOCK GATES

  logic gclk;
  logic slot_clk;
  logic ref_clk;
  logic sample_clk;
  logic previous_clk;
  logic active;
  logic issue;
  logic ref_load;
  logic sample_load;
  logic x_valid;
  logic m_valid;
  logic t_valid;
  logic a_valid;
  logic c_valid;

  ctu_clock_gate u_gate (
    .clk     (clk),
    .en      (start | active | x_valid | m_valid | t_valid | a_valid | c_valid | peak_valid | window_done),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ISSUE CONTROL

  logic [GROUP_W-1:0] group;
  logic [3:0]         lag;
  logic               tail;          // in the tail slots, which lag counts
  logic [5:0]         group_top;     // last point of the group
  logic [4:0]         need_word;
  logic               last_slot;

  // A group waits only for the reference words of its own points.
  assign group_top = 6'(BASE) + 6'(LANES) * 6'(group) + 6'(LANES - 1);
  assign need_word = tail ? 5'((REST - 1) / 2) : group_top > 6'd31 ? 5'd15 : group_top[5:1];
  assign issue = active && ref_words > need_word && !(last_slot && finish_wait);
  assign last_slot = group == GROUP_W'(GROUPS - 1) && lag == 4'd8 && !tail;
  assign ready = !active;

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_done <= issue && last_slot;
      if (start) begin
        active <= 1'b1;
      end else if (issue && last_slot) begin
        active <= 1'b0;
      end
    end
  end

  ctu_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (issue && !start),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      group <= '0;
      lag <= '0;
    end else if (lag == 4'd8 || tail && lag == 4'(TAIL_SLOTS - 1)) begin
      group <= last_slot || tail ? '0 : group + GROUP_W'(1);
      lag <= '0;
    end else begin
      lag <= lag + 4'd1;
    end
  end

  // The tail flag is set again by the last slot, ready for the next window.
  if (TAIL) begin : g_tail
    always_ff @(posedge slot_clk) begin
      if (rst) begin
        tail <= 1'b1;
      end else if (last_slot) begin
        tail <= 1'b1;
      end else if (lag == 4'(TAIL_SLOTS - 1)) begin
        tail <= 1'b0;
      end
    end
  end else begin : g_no_tail
    assign tail = 1'b0;
  end

  // REFERENCE OPERANDS

  logic signed [11:0] group_ref [LANES];
  logic signed [11:0] tail_ref [LANES];
  logic signed [11:0] op_ref [LANES];
  logic signed [11:0] ref_operand [LANES];

  assign ref_load = issue && lag == 4'd0;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      group_ref[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (BASE + LANES * g + j < 32 && group == GROUP_W'(g)) begin
          group_ref[j] = $signed(ref_top[12*(BASE + LANES*g + j) +: 12]);
        end
      end
      if (tail) begin
        group_ref[j] = tail_ref[j];
      end
    end
  end

  ctu_clock_gate u_ref_gate (
    .clk     (clk),
    .en      (ref_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (ref_clk)
  );

  // The operands and the sums below carry no reset. They are read only
  // under x_valid and the valid bits that follow it, after the issue of
  // their event has loaded them.
  always_ff @(posedge ref_clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (!RELOADS[j]) begin
        op_ref[j] <= group_ref[j];
      end
    end
  end

  // Lanes whose lag wraps inside the tail take their next point there, on
  // a gate of their own.
  if (TAIL && TAIL_SLOTS > 3) begin : g_reload
    logic reload_clk;
    logic signed [11:0] op_reload [LANES];

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (ref_load || issue && tail && lag == 4'(TAIL_SLOTS - 3)),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (reload_clk)
    );

    always_ff @(posedge reload_clk) begin
      for (int j = 0; j < LANES; j++) begin
        if (RELOADS[j]) begin
          op_reload[j] <= group_ref[j];
        end
      end
    end

    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        ref_operand[j] = RELOADS[j] ? op_reload[j] : op_ref[j];
      end
    end
  end else begin : g_no_reload
    always_comb begin
      for (int j = 0; j < LANES; j++) begin
        ref_operand[j] = op_ref[j];
      end
    end
  end

  // SAMPLE OPERANDS

  logic signed [11:0] first_point [LANES];
  logic signed [11:0] tail_sample [LANES];
  logic signed [11:0] op_sample [LANES];
  logic [5:0]         feed_index;
  logic signed [11:0] feed;

  // With 8 lanes the last lag of a group leaves exactly the next group's
  // first points in the lanes, so only the first group loads them.
  assign sample_load = issue && (lag != 4'd0 || group == '0 || !CARRY);
  assign feed_index = 6'(BASE) + 6'(LANES) * 6'(group) + 6'(LANES - 1) + 6'(lag);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      first_point[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (BASE + LANES * g + j < POINTS && (CARRY ? g == 0 : group == GROUP_W'(g))) begin
          first_point[j] = $signed(points[12*(BASE + LANES*g + j) +: 12]);
        end
      end
    end
  end

  always_comb begin
    feed = '0;
    for (int x = LANES; x < POINTS; x++) begin
      if (feed_index == 6'(x)) begin
        feed = $signed(points[12*x +: 12]);
      end
    end
  end

  ctu_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_load),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (tail) begin
        op_sample[j] <= tail_sample[j];
      end else if (lag == 4'd0) begin
        op_sample[j] <= first_point[j];
      end else if (j == LANES - 1) begin
        op_sample[j] <= feed;
      end else begin
        op_sample[j] <= op_sample[(j + 1) % LANES];
      end
    end
  end

  // TAIL OPERANDS

  // Each lane's tail point and window sample a tail slot, selected by the
  // slot count.
  for (genvar j = 0; j < LANES; j++) begin : g_tail_lane
    if (TAIL) begin : g_table
      logic signed [11:0] slot_ref [TAIL_SLOTS];
      logic signed [11:0] slot_sample [TAIL_SLOTS];

      for (genvar s = 0; s < TAIL_SLOTS; s++) begin : g_slot
        localparam int POINT = tail_point(j, s);
        localparam int SAMPLE = POINT + (TAIL_SLOTS * j + s) % 9;

        if (POINT < 0) begin : g_idle
          assign slot_ref[s] = '0;
          assign slot_sample[s] = '0;
        end else begin : g_busy
          assign slot_ref[s] = $signed(ref_top[12*POINT +: 12]);
          assign slot_sample[s] = $signed(points[12*SAMPLE +: 12]);
        end
      end

      always_comb begin
        tail_ref[j] = '0;
        tail_sample[j] = '0;
        for (int s = 0; s < TAIL_SLOTS; s++) begin
          if (lag == 4'(s)) begin
            tail_ref[j] = slot_ref[s];
            tail_sample[j] = slot_sample[s];
          end
        end
      end
    end else begin : g_none
      assign tail_ref[j] = '0;
      assign tail_sample[j] = '0;
    end
  end

  // SLOT FIELDS

  logic [3:0] x_lag;
  logic       x_first;
  logic       x_last;
  logic [3:0] m_lag;
  logic       m_first;
  logic       m_last;
  logic [3:0] t_lag;
  logic       t_first;
  logic       t_last;
  logic [3:0] a_lag;
  logic       a_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_lag <= '0;
      x_first <= 1'b0;
      x_last <= 1'b0;
      m_valid <= 1'b0;
      m_lag <= '0;
      m_first <= 1'b0;
      m_last <= 1'b0;
      t_valid <= 1'b0;
      t_lag <= '0;
      t_first <= 1'b0;
      t_last <= 1'b0;
      a_valid <= 1'b0;
      a_lag <= '0;
      a_last <= 1'b0;
    end else begin
      x_valid <= issue;
      x_lag <= lag;
      x_first <= TAIL ? tail && lag < 4'd3 : group == '0;
      x_last <= group == GROUP_W'(GROUPS - 1) && !tail;
      m_valid <= x_valid;
      m_lag <= x_lag;
      m_first <= x_first;
      m_last <= x_last;
      t_valid <= m_valid;
      t_lag <= m_lag;
      t_first <= m_first;
      t_last <= m_last;
      a_valid <= t_valid;
      a_lag <= t_lag;
      a_last <= t_last;
    end
  end

  logic x_tail;
  logic m_tail;
  logic t_tail;
  logic a_tail;

  if (TAIL) begin : g_tail_fields
    always_ff @(posedge gclk) begin
      if (rst) begin
        x_tail <= 1'b0;
        m_tail <= 1'b0;
        t_tail <= 1'b0;
        a_tail <= 1'b0;
      end else begin
        x_tail <= tail;
        m_tail <= x_tail;
        t_tail <= m_tail;
        a_tail <= t_tail;
      end
    end
  end else begin : g_no_tail_fields
    assign x_tail = 1'b0;
    assign m_tail = 1'b0;
    assign t_tail = 1'b0;
    assign a_tail = 1'b0;
  end

  // PARTIAL PRODUCTS

  // The 12x12 product is split on the reference's bit 6 to spread it over
  // two clocks.
  logic signed [18:0] m_low [LANES];
  logic signed [17:0] m_high [LANES];

  always_ff @(posedge gclk) begin
    for (int j = 0; j < LANES; j++) begin
      m_low[j] <= op_sample[j] * $signed({1'b0, ref_operand[j][5:0]});
      m_high[j] <= op_sample[j] * $signed(ref_operand[j][11:6]);
    end
  end

  // LANE PAIR SUMS

  localparam int PAIRS = TAIL ? pair_count() : (LANES + 1) / 2;

  logic signed [24:0] pair_sum [PAIRS];
  logic signed [24:0] t_pair [PAIRS];

  if (!TAIL) begin : g_lane_pairs
    always_comb begin
      for (int i = 0; i < PAIRS; i++) begin
        pair_sum[i] = '0;
        for (int j = 2 * i; j < 2 * i + 2 && j < LANES; j++) begin
          pair_sum[i] = pair_sum[i] + 25'($signed({m_high[j], 6'b000000})) + 25'(m_low[j]);
        end
      end
    end
  end else begin : g_class_pairs
    for (genvar i = 0; i < PAIRS; i++) begin : g_pair
      localparam int FIRST = pair_lane(i, 0);
      localparam int SECOND = pair_lane(i, 1);

      if (SECOND < 0) begin : g_one
        assign pair_sum[i] = 25'($signed({m_high[FIRST], 6'b000000})) + 25'(m_low[FIRST]);
      end else begin : g_two
        assign pair_sum[i] = 25'($signed({m_high[FIRST], 6'b000000})) + 25'(m_low[FIRST])
                           + 25'($signed({m_high[SECOND], 6'b000000})) + 25'(m_low[SECOND]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < PAIRS; i++) begin
      t_pair[i] <= pair_sum[i];
    end
  end

  // GROUP SUM AND CARRIED LAG SUM

  // A lag sum carried between groups holds at most 30 products of at most
  // 2^22 each, which fits 28 bits. The finished sum of 32 needs 29.
  logic signed [27:0] group_sum;
  logic signed [27:0] a_group;
  logic signed [27:0] lag_sums [9];
  logic signed [27:0] carried;
  logic signed [27:0] a_carried;

  always_comb begin
    group_sum = '0;
    for (int i = 0; i < PAIRS; i++) begin
      if (!t_tail || PAIR_CLASS[2*i +: 2] == 2'd0) begin
        group_sum = group_sum + 28'(t_pair[i]);
      end
    end
  end

  // The lag's sum of the earlier groups is selected a clock ahead of its
  // add, to keep the nine-way select out of the accumulate path. A lag
  // recurs only every nine slots, long after its last write.
  always_comb begin
    carried = '0;
    for (int l = 0; l < 9; l++) begin
      if (!t_first && t_lag == 4'(l)) begin
        carried = lag_sums[l];
      end
    end
  end

  always_ff @(posedge gclk) begin
    a_group <= group_sum;
    a_carried <= carried;
  end

  // LAG ACCUMULATE

  logic signed [28:0] lag_sum;
  logic signed [31:0] c_value;
  logic [3:0]         c_lag;

  assign lag_sum = 29'(a_carried) + 29'(a_group);

  // In the tail each class adds its own lanes into its own lag, and class
  // 0 takes the place of the group sum.
  logic signed [28:0] class_lag_sum [CLASSES];

  if (TAIL) begin : g_class_sums
    logic signed [27:0] class_sum [1:2];
    logic signed [27:0] a_class [1:2];
    logic signed [27:0] class_carried [1:2];
    logic signed [27:0] a_class_carried [1:2];

    always_comb begin
      for (int c = 1; c < 3; c++) begin
        class_sum[c] = '0;
        class_carried[c] = '0;
        for (int i = 0; i < PAIRS; i++) begin
          if (PAIR_CLASS[2*i +: 2] == 2'(c)) begin
            class_sum[c] = class_sum[c] + 28'(t_pair[i]);
          end
        end
        for (int l = 0; l < 9; l++) begin
          if (t_tail && !t_first && (3 * c + int'(t_lag)) % 9 == l) begin
            class_carried[c] = lag_sums[l];
          end
        end
      end
    end

    always_ff @(posedge gclk) begin
      for (int c = 1; c < 3; c++) begin
        a_class[c] <= class_sum[c];
        a_class_carried[c] <= class_carried[c];
      end
    end

    assign class_lag_sum[0] = lag_sum;
    for (genvar c = 1; c < 3; c++) begin : g_class_add
      assign class_lag_sum[c] = 29'(a_class_carried[c]) + 29'(a_class[c]);
    end
  end else begin : g_no_class_sums
    assign class_lag_sum[0] = lag_sum;
  end

  // Each lag sum is clocked only by the slots of its own lag. The last
  // group's sum leaves through c_value instead.
  for (genvar l = 0; l < 9; l++) begin : g_lag
    logic               lag_clk;
    logic signed [27:0] sum;
    logic               tail_write;
    logic signed [28:0] tail_value;

    always_comb begin
      tail_write = 1'b0;
      tail_value = lag_sum;
      for (int s = 0; s < TAIL_SLOTS; s++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (TAIL && (3 * c + s) % 9 == l && a_lag == 4'(s)) begin
            tail_write = 1'b1;
            tail_value = class_lag_sum[c];
          end
        end
      end
    end

    ctu_clock_gate u_gate (
      .clk     (clk),
      .en      (a_valid && !a_last && (a_tail ? tail_write : a_lag == 4'(l))),
      .rst     (1'b0),
      .test_en (test_en),
      .gclk    (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
      sum <= a_tail ? tail_value[27:0] : lag_sum[27:0];
    end

    assign lag_sums[l] = sum;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_lag <= '0;
    end else begin
      c_valid <= a_valid && a_last;
      c_lag <= a_lag;
    end
  end

  // c_value is read only while c_valid is high, so it loads with the add
  // that sets c_valid.
  logic value_clk;

  ctu_clock_gate u_value_gate (
    .clk     (clk),
    .en      (a_valid && a_last),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    c_value <= 32'(lag_sum);
  end

  // PEAK TRACKING

  logic signed [31:0] previous;
  logic               plus_wait;

  ctu_clock_gate u_previous_gate (
    .clk     (clk),
    .en      (c_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (rst) begin
      previous <= '0;
    end else begin
      previous <= c_value;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= c_valid && c_lag == 4'd8;
    end
  end

  // The peak registers change only under c_valid, so their gate opens with
  // it and c_valid leaves their next state. They load on the compare of
  // c_value, which settles late in the clock, so they keep their hold
  // multiplexers behind the gate.
  logic peak_clk;

  ctu_clock_gate u_peak_gate (
    .clk     (clk),
    .en      (c_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      plus_wait <= 1'b0;
      peak_lag <= '0;
      peak_minus <= '0;
      peak_value <= '0;
      peak_plus <= '0;
    end else if (c_lag == 4'd0 || c_value > $signed(peak_value)) begin
      peak_value <= c_value;
      peak_lag <= c_lag;
      peak_minus <= previous;
      plus_wait <= 1'b1;
    end else if (plus_wait) begin
      peak_plus <= c_value;
      plus_wait <= 1'b0;
    end
  end

endmodule
