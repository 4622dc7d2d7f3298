// Clock gating, add-compare-select and partition output checks, bound by module.
package bench_state;

  bit judged;
  bit test_mode;
  bit power_idle;

endpackage

// BENCH STATE
module bench_state_watch (
  input logic rst_n,
  input logic test_mode,
  input bit   outputs_judged,
  input bit   power_idle
);

  // An @* block that writes only package variables is never run by Verilator, so the inputs are listed.
  always @(outputs_judged or rst_n or test_mode or power_idle) begin
    bench_state::judged = outputs_judged && rst_n === 1'b1;
    bench_state::test_mode = test_mode;
    bench_state::power_idle = power_idle;
  end

endmodule

// CLOCK GATE
// Outside test mode a gate passes a clock edge only while its enable is high, and in test mode it
// passes every edge. In the bench's idle window no gated clock runs: the partition's clock is
// stopped at its root, so the unit gates behind it see no edge either. The enable settles after a
// rising edge and the cell's latch passes it while the clock is low, so it is taken on the falling edge.
module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  localparam int REPORTED_MAX = 3;

  int   reported = 0;
  logic enable_held = 1'b0;
  bit   judged_held = 1'b0;
  bit   test_held = 1'b0;
  bit   idle_held = 1'b0;
  bit   gated_rose = 1'b0;

  function automatic void report(input string message);
    if (reported < REPORTED_MAX)
      $error("%m: %s at %0t", message, $time);
    reported++;
  endfunction

  always @(negedge clk) begin
    if (judged_held && bench_state::judged && test_held && !gated_rose)
      report("gate held its clock in test mode");
    enable_held = enable;
    judged_held = bench_state::judged;
    test_held = bench_state::test_mode;
    idle_held = bench_state::power_idle;
    gated_rose = 1'b0;
  end

  always @(posedge gated_clk) begin
    gated_rose = 1'b1;
    if (judged_held && bench_state::judged && !test_held) begin
      if (enable_held !== 1'b1)
        report("gated clock ran with the enable low outside test mode");
      if (idle_held)
        report("gated clock ran in the idle window");
    end
  end

endmodule

// ADD-COMPARE-SELECT
// Each new state keeps the smaller of its two candidates, path metric plus branch metric modulo
// 2^20, compared by the sign of their 20-bit difference with a tie to the predecessor x = 0, and
// records the symbol index of that branch. The candidates are formed here again from the unit's
// path and branch metrics. The select is combinational, so it is judged on every falling edge of
// the unit's clock, whether or not a step is in it.
module add_compare_select_check #(
  parameter int UNIT = 0
) (
  input logic        clk,
  input logic [19:0] path_metric [2],
  input logic [16:0] branch_metric [2][2],
  input logic [3:0]  point [2][2],
  input logic [19:0] next_metric [2],
  input logic [5:0]  decision [2],
  input logic        winner [2]
);

  localparam int REPORTED_MAX = 3;

  int reported = 0;

  function automatic logic [1:0] coset(input int state, input int u);
    logic c1;
    logic c0;
    c1 = u[0] ^ state[0] ^ state[2];
    c0 = u[0] ^ state[0] ^ state[1] ^ state[2];
    return {c1, c1 ^ c0};
  endfunction

  logic [19:0]        candidate [2];
  logic signed [19:0] spread;
  int                 kept;
  logic [5:0]         index;

  always @(negedge clk) begin
    if (bench_state::judged) begin
      for (int u = 0; u < 2; u++) begin
        for (int x = 0; x < 2; x++)
          candidate[x] = path_metric[x] + 20'(branch_metric[x][u]);
        spread = candidate[1] - candidate[0];
        kept = spread < 0 ? 1 : 0;
        index = {point[kept][u], coset(UNIT + 4 * kept, u)};

        if (winner[u] !== kept[0] || next_metric[u] !== candidate[kept] || decision[u] !== index) begin
          if (reported < REPORTED_MAX)
            $error("%m: state %0d kept x = %b, metric %0d, index %0d; expected %0d, %0d, %0d at %0t",
                   2 * UNIT + u, winner[u], next_metric[u], decision[u], kept, candidate[kept], index, $time);
          reported++;
        end
      end
    end
  end

endmodule

// PARTITION OUTPUTS
// dec_pair and dec_bits change only with a symbol: between bursts they hold the last one, and
// after a reset of the partition they are zero.
module partition_output_check (
  input logic       clk,
  input logic       rst_n,
  input logic       dec_valid,
  input logic [1:0] dec_pair,
  input logic [4:0] dec_bits
);

  localparam int REPORTED_MAX = 3;

  int         reported = 0;
  logic [1:0] pair_held = '0;
  logic [4:0] bits_held = '0;

  always @(negedge rst_n) begin
    pair_held = '0;
    bits_held = '0;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      pair_held = '0;
      bits_held = '0;
    end else if (dec_valid === 1'b1) begin
      pair_held = dec_pair;
      bits_held = dec_bits;
    end else if (bench_state::judged && (dec_pair !== pair_held || dec_bits !== bits_held)) begin
      if (reported < REPORTED_MAX)
        $error("%m: dec_pair %b dec_bits %b between bursts, expected %b %b at %0t", dec_pair, dec_bits,
               pair_held, bits_held, $time);
      reported++;
    end
  end

endmodule

bind mahlab_rx_tb bench_state_watch u_bench_state_watch (
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .outputs_judged (outputs_judged),
  .power_idle     (power_idle)
);

bind sg13g2_slgcp_1 clock_gate_check u_clock_gate_check (
  .clk       (CLK),
  .enable    (GATE),
  .gated_clk (GCLK)
);

bind tcm_state_unit add_compare_select_check #(
  .UNIT (UNIT)
) u_add_compare_select_check (
  .clk           (clk),
  .path_metric   (path_metric),
  .branch_metric (metric),
  .point         (point),
  .next_metric   (next_metric),
  .decision      (decision),
  .winner        (winner)
);

bind rx_dsp partition_output_check u_partition_output_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .dec_valid (dec_valid),
  .dec_pair  (dec_pair),
  .dec_bits  (dec_bits)
);
