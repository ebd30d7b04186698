// Running-average update of one reference point, five clocks deep.
module ctu_ref_update (
  input  logic        clk,
  input  logic [11:0] point,
  input  logic [31:0] ref_in,
  input  logic [15:0] gain,
  input  logic [3:0]  shift,
  output logic [31:0] ref_out
);

  // GAIN PRODUCT, SPLIT ON BIT 8 OF THE GAIN

  logic signed [20:0] low_product;
  logic signed [20:0] high_product;
  logic [31:0]        ref_1;
  logic [3:0]         shift_1;

  always_ff @(posedge clk) begin
    low_product <= $signed(point) * $signed({1'b0, gain[7:0]});
    high_product <= $signed(point) * $signed({1'b0, gain[15:8]});
    ref_1 <= ref_in;
    shift_1 <= shift;
  end

  logic signed [28:0] product;
  logic [31:0]        ref_2;
  logic [3:0]         shift_2;

  always_ff @(posedge clk) begin
    product <= $signed({high_product, 8'd0}) + 29'(low_product);
    ref_2 <= ref_1;
    shift_2 <= shift_1;
  end

  // SATURATION AND DIFFERENCE

  // (u * G) << 8 leaves 32 bits exactly when u * G fits in 24.
  logic signed [31:0] scaled;
  logic signed [32:0] difference;
  logic [31:0]        ref_3;
  logic [3:0]         shift_3;

  assign scaled = (product > 29'sd8388607) ? 32'sh7FFFFFFF
                : (product < -29'sd8388608) ? 32'sh80000000
                : $signed({product[23:0], 8'd0});

  always_ff @(posedge clk) begin
    difference <= 33'(scaled) - 33'($signed(ref_2));
    ref_3 <= ref_2;
    shift_3 <= shift_2;
  end

  // WEIGHTED STEP

  logic signed [32:0] step;
  logic [31:0]        ref_4;

  always_ff @(posedge clk) begin
    step <= difference >>> shift_3;
    ref_4 <= ref_3;
  end

  // The new point lies between the old one and the scaled point, so 32 bits
  // hold it.
  always_ff @(posedge clk) begin
    ref_out <= 32'(33'($signed(ref_4)) + step);
  end

endmodule
