// Coset slicing and squared distance of one trellis branch.
module tcm_branch #(
  parameter int COSET = 0
) (
  input  logic               clk,
  input  logic signed [15:0] whitened,
  output logic [16:0]        metric,
  output logic [3:0]         point
);

  // The offset is the coset's distance to the lowest level plus half a level
  // spacing, so bits 13:10 of one sum give the nearest point directly.
  localparam logic signed [17:0] OFFSET = 18'((67 - 2 * COSET) * 128);

  // SLICING
  logic signed [17:0] shifted;
  logic signed [11:0] distance;
  logic [3:0]         point_near;

  always_comb begin
    shifted = 18'(whitened) + OFFSET;
    if (shifted < 0) begin
      point_near = 4'd0;
      if (shifted < -18'sd1536)
        distance = -12'sd2048;
      else
        distance = 12'(shifted - 18'sd512);
    end else if (shifted >= 18'sd16384) begin
      point_near = 4'd15;
      if (shifted >= 18'sd17920)
        distance = 12'sd2047;
      else
        distance = 12'(shifted - 18'sd15872);
    end else begin
      point_near = shifted[13:10];
      distance = {2'b00, shifted[9:0]} - 12'sd512;
    end
  end

  logic [8:0] scaled;
  logic [3:0] point_sliced;

  always_ff @(posedge clk) begin
    scaled <= 9'(distance >>> 3);
    point_sliced <= point_near;
  end

  // SQUARE, PARTIAL PRODUCTS
  logic signed [4:0] scaled_high;
  logic signed [4:0] scaled_low;
  logic [8:0]        high_square;
  logic signed [8:0] cross_product;
  logic [7:0]        low_square;
  logic [3:0]        point_partial;

  assign scaled_high = scaled[8:4];
  assign scaled_low = {1'b0, scaled[3:0]};

  always_ff @(posedge clk) begin
    high_square <= 9'(scaled_high * scaled_high);
    cross_product <= 9'(scaled_high * scaled_low);
    low_square <= 8'(scaled_low * scaled_low);
    point_partial <= point_sliced;
  end

  // SQUARE, SUM
  // The sum is taken modulo 2^17. The cross term can be negative, but the
  // square itself always fits.
  logic [16:0] high_wide;
  logic [16:0] cross_wide;
  logic [16:0] low_wide;

  assign high_wide = 17'(high_square);
  assign cross_wide = 17'(cross_product);
  assign low_wide = 17'(low_square);

  always_ff @(posedge clk) begin
    metric <= (high_wide << 8) + (cross_wide << 5) + low_wide;
    point <= point_partial;
  end

endmodule
