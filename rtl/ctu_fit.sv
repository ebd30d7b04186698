// Parabolic fit over the correlation peak, time stamp and hit record.
module ctu_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        start,
  input  logic [31:0] peak_minus,
  input  logic [31:0] peak_value,
  input  logic [31:0] peak_plus,
  input  logic [3:0]  peak_lag,
  input  logic [15:0] coarse,
  input  logic [1:0]  offset,
  input  logic [11:0] amplitude,
  input  logic [2:0]  channel,
  input  logic        accepted,
  input  logic        pileup,
  output logic        record_valid,
  output logic [63:0] record
);

  // CLOCK GATE

  logic gclk;
  logic operand_valid;
  logic divide_start;
  logic divide_busy;
  logic divide_done;

  ctu_clock_gate u_gate (
    .clk     (clk),
    .en      (start | operand_valid | divide_start | divide_busy | divide_done),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // EVENT FIELDS

  logic [15:0] peak_field;
  logic        edge_hit;
  logic [15:0] event_coarse;
  logic [1:0]  event_offset;
  logic [11:0] event_amplitude;
  logic [2:0]  event_channel;
  logic        event_accepted;
  logic        event_pileup;
  logic        event_edge;
  logic [3:0]  event_lag;
  logic [15:0] event_peak;
  logic signed [31:0] peak_shifted;

  assign edge_hit = peak_lag == 4'd0 || peak_lag == 4'd8;
  assign peak_shifted = $signed(peak_value) >>> 13;
  assign peak_field = (peak_shifted > 32'sd32767) ? 16'h7FFF
                    : (peak_shifted < -32'sd32768) ? 16'h8000
                    : peak_shifted[15:0];

  // The event fields, the operands and the time below carry no reset. Each
  // is read only in the step that its load opens (operand_valid, the divider
  // start, divide_done).
  logic event_clk;

  ctu_clock_gate u_event_gate (
    .clk     (clk),
    .en      (start),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_coarse <= coarse;
    event_offset <= offset;
    event_amplitude <= amplitude;
    event_channel <= channel;
    event_accepted <= accepted;
    event_pileup <= pileup;
    event_edge <= edge_hit;
    event_lag <= peak_lag;
    event_peak <= peak_field;
  end

  // FIT OPERANDS

  logic signed [32:0] plus_minus;
  logic signed [32:0] minus_plus;
  logic signed [33:0] half_den;
  logic [32:0]        abs_num;
  logic               num_positive;
  logic signed [33:0] operand_half_den;

  assign plus_minus = 33'($signed(peak_plus)) - 33'($signed(peak_minus));
  assign minus_plus = 33'($signed(peak_minus)) - 33'($signed(peak_plus));
  assign half_den = 34'($signed(peak_value)) + 34'($signed(peak_value))
                  - 34'($signed(peak_minus)) - 34'($signed(peak_plus));

  always_ff @(posedge gclk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= start;
    end
  end

  always_ff @(posedge gclk) begin
    abs_num <= plus_minus > 33'sd0 ? plus_minus : minus_plus;
    num_positive <= plus_minus > 33'sd0;
    operand_half_den <= half_den;
  end

  // NORMALIZATION

  logic [34:0] den;
  logic [4:0]  den_shift;
  logic [15:0] num_scaled;
  logic [15:0] den_scaled;
  logic        den_zero;
  logic        fraction_zero;
  logic        divide_positive;
  logic [25:0] lag_time_full;
  logic [25:6] lag_time;           // bits 5:0 are always zero
  logic signed [9:0] lag_fine;
  logic        time_clk;

  assign den = {operand_half_den, 1'b0};

  always_comb begin
    den_shift = '0;
    for (int b = 16; b < 35; b++) begin
      if (den[b]) begin
        den_shift = 5'(b - 15);
      end
    end
  end

  assign num_scaled = 16'(abs_num >> den_shift);
  assign den_scaled = 16'(den >> den_shift);
  assign divide_start = operand_valid;
  assign lag_fine = 10'(signed'({1'b0, event_lag})) * 10'sd64 - 10'sd256;
  assign lag_time_full = {event_coarse, event_offset, 8'd0} + 26'(lag_fine);

  ctu_clock_gate u_time_gate (
    .clk     (clk),
    .en      (operand_valid),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (time_clk)
  );

  // A peak is the first maximum, so den is positive and |num| <= den / 2 for
  // every event that reaches the divider with a neighbour on each side.
  always_ff @(posedge time_clk) begin
    den_zero <= operand_half_den <= 34'sd0;
    fraction_zero <= event_edge;
    divide_positive <= num_positive;
    lag_time <= lag_time_full[25:6];
  end

  // DIVIDER

  logic [5:0] quotient;

  ctu_divider #(
    .DIVIDEND_W (22),
    .DIVISOR_W  (16),
    .STEPS      (6)
  ) u_divider (
    .clk      (gclk),
    .rst      (rst),
    .start    (divide_start),
    .dividend ({num_scaled, 6'd0}),
    .divisor  (den_scaled),
    .busy     (divide_busy),
    .done     (divide_done),
    .quotient (quotient)
  );

  // TIME STAMP

  logic [5:0]        clamped;
  logic signed [6:0] fraction;
  logic [25:0]       hit_time;
  logic              record_clk;

  assign clamped = (den_zero || fraction_zero) ? 6'd0 : (quotient > 6'd32 ? 6'd32 : quotient);
  assign fraction = divide_positive ? 7'(clamped) : -7'(clamped);
  assign hit_time = {lag_time, 6'd0} + 26'(fraction);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= divide_done;
    end
  end

  ctu_clock_gate u_record_gate (
    .clk     (clk),
    .en      (divide_done),
    .rst     (rst),
    .test_en (test_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record <= '0;
    end else begin
      record <= {event_edge, event_pileup, event_accepted, event_channel, event_lag,
                 event_peak, event_amplitude, hit_time};
    end
  end

endmodule
