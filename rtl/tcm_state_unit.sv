// One butterfly of the trellis, from states q and q+4 into states 2q and 2q+1.
module tcm_state_unit #(
  parameter int UNIT = 0
) (
  input  logic               clk,
  input  logic signed [7:0]  p1,
  input  logic signed [7:0]  p2,
  input  logic signed [11:0] history1 [2],
  input  logic signed [11:0] history2 [2],
  input  logic signed [15:0] y,
  input  logic [19:0]        path_metric [2],
  output logic [19:0]        next_metric [2],
  output logic [5:0]         decision [2],
  output logic               winner [2]
);

  function automatic int coset(input int state, input int u);
    int c1;
    int c0;
    c1 = u ^ (state & 1) ^ ((state >> 2) & 1);
    c0 = u ^ (state & 1) ^ ((state >> 1) & 1) ^ ((state >> 2) & 1);
    return 2 * c1 + (c1 ^ c0);
  endfunction

  // PREDICTOR PRODUCTS
  logic signed [19:0] product1 [2];
  logic signed [19:0] product2 [2];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      product1[x] <= p1 * history1[x];
      product2[x] <= p2 * history2[x];
    end
  end

  // WHITENING
  logic signed [20:0] prediction_sum [2];
  logic signed [14:0] prediction [2];
  logic signed [16:0] whitened_wide [2];
  logic signed [15:0] whitened [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      prediction_sum[x] = product1[x] + product2[x];
      prediction[x] = 15'(prediction_sum[x] >>> 6);
      whitened_wide[x] = 17'(y) - 17'(prediction[x]);
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (whitened_wide[x] > 17'sd32767)
        whitened[x] <= 16'sd32767;
      else if (whitened_wide[x] < -17'sd32768)
        whitened[x] <= -16'sd32768;
      else
        whitened[x] <= 16'(whitened_wide[x]);
    end
  end

  // BRANCHES
  // Branch x, u leaves state UNIT + 4x with input u.
  logic [16:0] metric [2][2];
  logic [3:0]  point [2][2];

  for (genvar x = 0; x < 2; x++) begin : g_from
    for (genvar u = 0; u < 2; u++) begin : g_input
      tcm_branch #(
        .COSET (coset(UNIT + 4 * x, u))
      ) u_branch (
        .clk      (clk),
        .whitened (whitened[x]),
        .metric   (metric[x][u]),
        .point    (point[x][u])
      );
    end
  end

  // ADD-COMPARE-SELECT
  // The metrics wrap at 2^20, and their spread stays below 2^19, so the sign
  // of the 20-bit difference orders them. The difference's four operands go
  // through two carry-save rows written out here, and one two-operand adder
  // gives the sign. Written as one four-operand sum, synthesis mapped its
  // carry as a ripple chain of about 4.5 ns at the slow corner.
  function automatic logic [39:0] carry_save(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    // The carry row's free low bit adds the one of a negated operand.
    return {a ^ b ^ c, majority[18:0], 1'b1};
  endfunction

  logic [19:0] candidate [2][2];
  logic [19:0] partial_sum [2];
  logic [19:0] partial_carry [2];
  logic [19:0] reduced_sum [2];
  logic [19:0] reduced_carry [2];
  logic [19:0] difference [2];

  for (genvar u = 0; u < 2; u++) begin : g_select
    localparam logic [1:0] COSET_LOW_STATE = 2'(coset(UNIT, u));
    localparam logic [1:0] COSET_HIGH_STATE = 2'(coset(UNIT + 4, u));

    always_comb begin
      candidate[0][u] = path_metric[0] + 20'(metric[0][u]);
      candidate[1][u] = path_metric[1] + 20'(metric[1][u]);
      {partial_sum[u], partial_carry[u]} = carry_save(path_metric[1], ~path_metric[0], 20'(metric[1][u]));
      {reduced_sum[u], reduced_carry[u]} = carry_save(partial_sum[u], partial_carry[u], ~20'(metric[0][u]));
      difference[u] = reduced_sum[u] + reduced_carry[u];
      winner[u] = difference[u][19];
      if (winner[u]) begin
        next_metric[u] = candidate[1][u];
        decision[u] = {point[1][u], COSET_HIGH_STATE};
      end else begin
        next_metric[u] = candidate[0][u];
        decision[u] = {point[0][u], COSET_LOW_STATE};
      end
    end
  end

endmodule
