// Restoring divider that settles one quotient bit per clock.
module ctu_divider #(
  parameter int DIVIDEND_W = 22,
  parameter int DIVISOR_W = 16,
  parameter int STEPS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [DIVIDEND_W-1:0] dividend,   // dividend >> STEPS must be below divisor
  input  logic [DIVISOR_W-1:0]  divisor,
  output logic                  busy,
  output logic                  done,
  output logic [STEPS-1:0]      quotient
);

  localparam int COUNT_W = $clog2(STEPS + 1);

  logic [DIVISOR_W-1:0] remainder;
  logic [DIVISOR_W-1:0] divisor_q;
  logic [STEPS-1:0]     shifter;
  logic [COUNT_W-1:0]   count;

  // STEP

  logic [DIVISOR_W:0]   partial;
  logic [DIVISOR_W+1:0] trial;
  logic                 fits;

  assign partial = {remainder, shifter[STEPS-1]};
  assign trial = {1'b0, partial} - {2'b00, divisor_q};
  assign fits = !trial[DIVISOR_W+1];

  // A zero divisor only sets every quotient bit. The count still ends the
  // division after STEPS clocks, so a caller never waits on it.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        count <= COUNT_W'(STEPS);
      end else if (count != '0) begin
        count <= count - COUNT_W'(1);
        done <= count == COUNT_W'(1);
      end
    end
  end

  // The operands carry no reset. Start loads them, and the quotient is read
  // only with done.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= DIVISOR_W'(dividend >> STEPS);
      divisor_q <= divisor;
      shifter <= dividend[STEPS-1:0];
    end else if (count != '0) begin
      remainder <= fits ? trial[DIVISOR_W-1:0] : partial[DIVISOR_W-1:0];
      shifter <= {shifter[STEPS-2:0], fits};
    end
  end

  assign busy = count != '0;
  assign quotient = shifter;

endmodule
