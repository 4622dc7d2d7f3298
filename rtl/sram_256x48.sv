// Wrapper of the 256x48 kit SRAM with its read word registered once.
module sram_256x48 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_wdata
);

  logic [47:0] macro_dout;
  logic        read_issued;
  logic        read_pending;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Output register
  // The macro's clock-to-output leaves too little of the cycle for logic,
  // so the word is taken into flops first, and only after a read.
  assign read_issued = bist_en ? (bist_men & bist_ren) : (men & ren);

  always_ff @(posedge clk) begin
    read_pending <= read_issued;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
