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
  output logic         window_done,
  output logic         peak_valid,
  output logic [3:0]   peak_lag,
  output logic [31:0]  peak_minus,
  output logic [31:0]  peak_value,
  output logic [31:0]  peak_plus
);

  localparam int LANES = ctu_pkg::MAC_LANES;
  localparam int PRODUCTS = 288;
  localparam int SLOTS = (PRODUCTS + LANES - 1) / LANES;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int RING = 31;
  localparam int LOW_ZEROS = (LANES % 8 == 0) ? 3 : (LANES % 4 == 0) ? 2 : (LANES % 2 == 0) ? 1 : 0;
  localparam bit STRADDLE = (32 % LANES) != 0;
  localparam bit WHOLE_SLOTS = !STRADDLE && (PRODUCTS % LANES) == 0;

  // Product i = 32 * L + k uses p[k + L] = p[i - 31 * L], which is congruent
  // to i modulo 31. A ring of 31 points turned by LANES each slot therefore
  // puts the right point under every lane, provided that p[x] is replaced by
  // p[x + 31] once lag x has read it (x = 0 to 8).

  // CLOCK GATES

  logic gclk;
  logic ring_clk;
  logic slot_clk;
  logic previous_clk;
  logic active;
  logic issue;
  logic ring_load;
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

  ctu_clock_gate u_ring_gate (
    .clk     (clk),
    .en      (ring_load | x_valid),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (ring_clk)
  );

  // ISSUE CONTROL

  logic [SLOT_W-1:0]  slot;
  logic [8:LOW_ZEROS] base;          // first product of the slot, without its zero low bits
  logic [8:0]         base_full;
  logic [8:0]         next_base;
  logic [9:0]         top;
  logic [4:0]         need_word;
  logic               last_slot;

  assign base_full = 9'(base) << LOW_ZEROS;
  assign next_base = base_full + 9'(LANES);

  // Lag 0 reads the reference in order, so a slot waits only for the words
  // it reads. Later lags need all 16.
  assign top = 10'(base_full) + 10'(LANES - 1);
  assign need_word = (base_full < 9'd32 && top < 10'd31) ? 5'(top >> 1) : 5'd15;
  assign issue = active && ref_words > need_word;
  assign last_slot = slot == SLOT_W'(SLOTS - 1);
  assign ring_load = issue && slot == '0;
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
      slot <= '0;
      base <= '0;
    end else if (last_slot) begin
      slot <= '0;
      base <= '0;
    end else begin
      slot <= slot + SLOT_W'(1);
      base <= next_base[8:LOW_ZEROS];
    end
  end

  // REFERENCE OPERANDS

  // The slot base is a multiple of LANES, so its low bits are constant and
  // each lane chooses among 32 >> LOW_ZEROS reference points only.
  logic [4:0]         ref_base;
  logic signed [11:0] op_ref [LANES];

  assign ref_base = base_full[4:0];

  // The operands, the point ring and the sums below carry no reset. They are
  // read only under x_valid and the valid bits that follow it, after the
  // issue of their event has loaded them.
  always_ff @(posedge gclk) begin
    for (int j = 0; j < LANES; j++) begin
      op_ref[j] <= $signed(ref_top[12*(5'(ref_base + 5'(j))) +: 12]);
    end
  end

  // RING INJECTION

  logic [3:0]         next_lag;
  logic [4:0]         inject_lane;
  logic               inject;
  logic [11:0]        tail [9];
  logic [8:LOW_ZEROS] x_base;
  logic [8:0]         x_base_full;
  logic               x_inject;
  logic [4:LOW_ZEROS] x_inject_lane;
  logic [4:0]         x_inject_lane_full;
  logic [11:0]        x_inject_point;

  assign next_lag = base_full[8:5] + 4'(base_full[4:0] != 5'd0);
  assign inject_lane = 5'd0 - base_full[4:0];
  assign inject = next_lag <= 4'd8 && inject_lane < 5'(LANES);
  assign x_base_full = 9'(x_base) << LOW_ZEROS;
  assign x_inject_lane_full = 5'(x_inject_lane) << LOW_ZEROS;

  always_comb begin
    for (int x = 0; x < 9; x++) begin
      tail[x] = points[12*(31+x) +: 12];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_base <= '0;
      x_inject <= 1'b0;
      x_inject_lane <= '0;
    end else begin
      x_valid <= issue;
      x_base <= base;
      x_inject <= issue && inject;
      x_inject_lane <= inject_lane[4:LOW_ZEROS];
    end
  end

  always_ff @(posedge gclk) begin
    x_inject_point <= tail[next_lag <= 4'd8 ? next_lag : 4'd0];
  end

  // POINT RING

  logic signed [11:0] ring [RING];

  always_ff @(posedge ring_clk) begin
    if (ring_load) begin
      for (int q = 0; q < RING; q++) begin
        ring[q] <= $signed(points[12*q +: 12]);
      end
    end else begin
      for (int q = 0; q < RING; q++) begin
        // Only lanes at multiples of 1 << LOW_ZEROS ever meet the start of a lag.
        if (q >= RING - LANES && ((q - (RING - LANES)) % (1 << LOW_ZEROS)) == 0
            && x_inject && x_inject_lane_full == 5'(q - (RING - LANES))) begin
          ring[q] <= $signed(x_inject_point);
        end else begin
          ring[q] <= ring[(q + LANES) % RING];
        end
      end
    end
  end

  // PARTIAL PRODUCTS

  // The 12x12 product is split on the reference's bit 6 to spread it over
  // two clocks. The lag groups of the lanes are settled here too.
  logic signed [18:0] m_low [LANES];
  logic signed [17:0] m_high [LANES];
  logic [LANES-1:0]   m_first;      // lanes in the lag of the slot base
  logic               m_emit;
  logic [3:0]         m_lag;
  logic [5:0]         x_boundary;

  assign x_boundary = 6'd32 - {1'b0, x_base_full[4:0]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      m_valid <= 1'b0;
      m_first <= '0;
      m_emit <= 1'b0;
      m_lag <= '0;
    end else begin
      m_valid <= x_valid;
      m_emit <= x_boundary <= 6'(LANES);
      m_lag <= x_base_full[8:5];
      for (int j = 0; j < LANES; j++) begin
        m_first[j] <= WHOLE_SLOTS || (6'(j) < x_boundary && 10'(x_base_full) + 10'(j) < 10'(PRODUCTS));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < LANES; j++) begin
      m_low[j] <= ring[j] * $signed({1'b0, op_ref[j][5:0]});
      m_high[j] <= ring[j] * $signed(op_ref[j][11:6]);
    end
  end

  // LANE PAIR SUMS

  localparam int PAIRS = (LANES + 1) / 2;

  logic signed [24:0] t_first [PAIRS];
  logic signed [24:0] first_pair [PAIRS];
  logic               t_emit;
  logic [3:0]         t_lag;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      first_pair[i] = '0;
      for (int j = 2 * i; j < 2 * i + 2 && j < LANES; j++) begin
        first_pair[i] = first_pair[i]
                      + (m_first[j] ? 25'($signed({m_high[j], 6'b000000})) : 25'sd0)
                      + (m_first[j] ? 25'(m_low[j]) : 25'sd0);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      t_valid <= 1'b0;
      t_emit <= 1'b0;
      t_lag <= '0;
    end else begin
      t_valid <= m_valid;
      t_emit <= m_emit;
      t_lag <= m_lag;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < PAIRS; i++) begin
      t_first[i] <= first_pair[i];
    end
  end

  // GROUP SUMS

  logic signed [27:0] first_sum;
  logic signed [27:0] a_first;
  logic signed [27:0] a_second;
  logic               a_emit;
  logic [3:0]         a_lag;

  always_comb begin
    first_sum = '0;
    for (int i = 0; i < PAIRS; i++) begin
      first_sum = first_sum + 28'(t_first[i]);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_emit <= 1'b0;
      a_lag <= '0;
    end else begin
      a_valid <= t_valid;
      a_emit <= t_emit;
      a_lag <= t_lag;
    end
  end

  always_ff @(posedge gclk) begin
    a_first <= first_sum;
  end

  // SECOND LAG

  // Only a slot that straddles a lag boundary has products past it. With a
  // lane count that divides 32 none does, and the path is not built.
  if (WHOLE_SLOTS) begin : g_one_lag
    assign a_second = '0;
  end else begin : g_two_lags
    logic [LANES-1:0]   m_second;     // lanes past the lag boundary
    logic signed [24:0] second_pair [PAIRS];
    logic signed [24:0] t_second [PAIRS];
    logic signed [27:0] second_sum;

    always_ff @(posedge gclk) begin
      if (rst) begin
        m_second <= '0;
      end else begin
        for (int j = 0; j < LANES; j++) begin
          m_second[j] <= 6'(j) >= x_boundary && 10'(x_base_full) + 10'(j) < 10'(PRODUCTS);
        end
      end
    end

    always_comb begin
      for (int i = 0; i < PAIRS; i++) begin
        second_pair[i] = '0;
        for (int j = 2 * i; j < 2 * i + 2 && j < LANES; j++) begin
          second_pair[i] = second_pair[i]
                         + (m_second[j] ? 25'($signed({m_high[j], 6'b000000})) : 25'sd0)
                         + (m_second[j] ? 25'(m_low[j]) : 25'sd0);
        end
      end
    end

    always_ff @(posedge gclk) begin
      for (int i = 0; i < PAIRS; i++) begin
        t_second[i] <= second_pair[i];
      end
    end

    always_comb begin
      second_sum = '0;
      for (int i = 0; i < PAIRS; i++) begin
        second_sum = second_sum + 28'(t_second[i]);
      end
    end

    always_ff @(posedge gclk) begin
      a_second <= second_sum;
    end
  end

  // LAG ACCUMULATE

  // One add a clock. At a lag boundary the finished lag leaves through
  // c_value and the lanes past the boundary open the next one. The add
  // closes the clock, so the accumulator keeps its hold multiplexer.
  logic signed [31:0] accumulator;
  logic signed [31:0] lag_sum;
  logic signed [31:0] c_value;
  logic [3:0]         c_lag;

  assign lag_sum = accumulator + 32'(a_first);

  always_ff @(posedge gclk) begin
    if (rst) begin
      accumulator <= '0;
      c_valid <= 1'b0;
      c_lag <= '0;
    end else begin
      c_valid <= a_valid && a_emit;
      c_lag <= a_lag;
      if (a_valid) begin
        accumulator <= a_emit ? 32'(a_second) : lag_sum;
      end
    end
  end

  // c_value is read only while c_valid is high, so it loads with the add
  // that sets c_valid.
  logic value_clk;

  ctu_clock_gate u_value_gate (
    .clk     (clk),
    .en      (a_valid && a_emit),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (value_clk)
  );

  always_ff @(posedge value_clk) begin
    c_value <= lag_sum;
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
