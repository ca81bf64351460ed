// Multiply-accumulate lane
module mac_lane
  import afs_pkg::*;
#(
  parameter int SLOPE_W = 14
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       load,
  input  logic signed [SAMPLE_W-1:0] sample_in,
  input  logic [17+SLOPE_W:0]        word_in,
  input  logic [16:0]                weight,
  input  logic                       mirrored,
  input  logic                       first,
  output logic signed [ACC_W-1:0]    acc
);

  // register the sample and the coefficient word
  logic signed [SAMPLE_W-1:0] sample_q;
  logic [17+SLOPE_W:0]        word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      word_q <= '0;
    end else if (load) begin
      sample_q <= sample_in;
      word_q <= word_in;
    end
  end

  // interpolate the coefficient
  // Both forms share one multiply-add. The mirrored form c + d - floor(d*f/2^16)
  // equals floor((c*2^16 + d*(2^16-f) + 2^16-1) / 2^16), so the engine supplies
  // weight = 2^16-f for mirrored taps and the lane adds 2^16-1 here.
  logic signed [17:0]         coef_base;
  logic signed [SLOPE_W-1:0]  coef_slope;
  logic signed [SLOPE_W+21:0] interpolated;
  logic signed [COEF_W-1:0]   coef_q;
  logic signed [SAMPLE_W-1:0] sample_hold;

  assign coef_base = word_q[17+SLOPE_W:SLOPE_W];
  assign coef_slope = word_q[SLOPE_W-1:0];
  assign interpolated = (SLOPE_W+22)'($signed({coef_base, 16'd0}))
                      + (SLOPE_W+22)'(coef_slope * $signed({1'b0, weight}))
                      + (SLOPE_W+22)'($signed({17'd0, {16{mirrored}}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
      sample_hold <= '0;
    end else begin
      coef_q <= COEF_W'(interpolated >>> 16);
      sample_hold <= sample_q;
    end
  end

  // multiply by the low and high coefficient bits
  logic signed [33:0] low_product;
  logic signed [32:0] high_product;
  logic signed [33:0] low_q;
  logic signed [32:0] high_q;

  assign low_product = sample_hold * $signed({1'b0, coef_q[9:0]});
  assign high_product = sample_hold * $signed(coef_q[18:10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
    end else begin
      low_q <= low_product;
      high_q <= high_product;
    end
  end

  // add the partial products
  logic signed [SAMPLE_W+COEF_W-1:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= $signed({high_q, 10'd0}) + (SAMPLE_W+COEF_W)'(low_q);
    end
  end

  // accumulate, restarting on the first tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (first) begin
      acc <= ACC_W'(product_q);
    end else begin
      acc <= acc + ACC_W'(product_q);
    end
  end

endmodule
