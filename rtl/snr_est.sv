// Noise power of each pair, tracked from the decoder's errors.
module snr_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        err_valid,
  input  logic [1:0]  err_pair,
  input  logic [11:0] err,
  input  logic [3:0]  pair_clear,
  input  logic [3:0]  snr_shift,
  output logic [63:0] noise,
  output logic        busy
);

  localparam int STAGES = 3;

  // PIPELINE CONTROL
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_live;
  logic [1:0]        stage_pair [STAGES];

  always_comb begin
    for (int k = 0; k < STAGES; k++)
      stage_live[k] = stage_valid[k] && !pair_clear[stage_pair[k]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int k = 0; k < STAGES; k++)
        stage_pair[k] <= '0;
    end else begin
      stage_valid[0] <= err_valid && !pair_clear[err_pair];
      stage_pair[0] <= err_pair;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_live[k-1];
        stage_pair[k] <= stage_pair[k-1];
      end
    end
  end

  // SQUARE, PARTIAL PRODUCTS
  logic signed [5:0]  err_high;
  logic signed [6:0]  err_low;
  logic signed [11:0] high_square;
  logic signed [12:0] cross_product;
  logic signed [13:0] low_square;

  assign err_high = err[11:6];
  assign err_low = {1'b0, err[5:0]};

  always_ff @(posedge clk) begin
    if (err_valid) begin
      high_square <= err_high * err_high;
      cross_product <= err_high * err_low;
      low_square <= err_low * err_low;
    end
  end

  // SQUARE, SUM
  // The sum is taken modulo 2^23. The cross term can be negative, but the
  // square itself always fits.
  logic [22:0] high_wide;
  logic [22:0] cross_wide;
  logic [22:0] low_wide;
  logic [22:0] square;

  assign high_wide = 23'(high_square);
  assign cross_wide = 23'(cross_product);
  assign low_wide = 23'(low_square);

  always_ff @(posedge clk) begin
    square <= (high_wide << 12) + (cross_wide << 7) + low_wide;
  end

  // POWER DIFFERENCE
  logic [26:0]        power [4];
  logic signed [27:0] difference;

  always_ff @(posedge clk) begin
    difference <= {1'b0, square, 4'b0000} - {1'b0, power[stage_pair[1]]};
  end

  // POWER UPDATE
  // The update never leaves 0 to 2^26, since the step is at most the
  // difference in either direction, so no saturation is needed.
  logic [26:0]        power_step;
  logic [1:0]         update_pair;

  assign update_pair = stage_pair[2];
  assign power_step = 27'(difference >>> snr_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++)
        power[p] <= '0;
    end else begin
      if (stage_live[2])
        power[update_pair] <= power[update_pair] + power_step;
      for (int p = 0; p < 4; p++) begin
        if (pair_clear[p])
          power[p] <= '0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      noise[16*p +: 16] = power[p][26:11];
  end

  assign busy = stage_valid != '0;

endmodule
