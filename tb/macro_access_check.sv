// One access per SRAM macro per cycle, watched on the pins of every kit macro instance.
module macro_access_check (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  // A write with the read enable high is a write-through, a read and a write in one cycle. An
  // enable on the port that A_BIST_EN leaves unselected is an access that the macro drops.
  // Unknown pins before reset are not judged. The first few errors of an instance are printed.
  localparam int REPORTED_MAX = 3;

  int reported = 0;

  function automatic void report(input string message);
    if (reported < REPORTED_MAX)
      $error("%s at %0t", message, $time);
    reported++;
  endfunction

  always @(posedge clk) begin
    if (bist_en === 1'b0) begin
      if (men === 1'b1 && wen === 1'b1 && ren === 1'b1)
        report("read and write in one cycle");
      if (bist_men === 1'b1)
        report("BIST port enabled while the function port is selected");
    end
  end

  always @(posedge bist_clk) begin
    if (bist_en === 1'b1) begin
      if (bist_men === 1'b1 && bist_wen === 1'b1 && bist_ren === 1'b1)
        report("BIST read and write in one cycle");
      if (men === 1'b1)
        report("function port enabled while the BIST port is selected");
    end
  end

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_access_check u_access_check (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_access_check u_access_check (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_clk (A_BIST_CLK),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);
