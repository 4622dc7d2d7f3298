// Abstract 64x64 kit SRAM for the read register proofs: its output changes only after a read.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // A read loads the selected port's data pins, which the miter leaves free, so the word read is
  // any value and the array itself need not be modelled. The same holds before the first edge.
  logic        read;
  logic [63:0] word_in;
  logic [63:0] held;
  logic        started = 1'b0;

  assign read = A_BIST_EN ? (A_BIST_MEN & A_BIST_REN) : (A_MEN & A_REN);
  assign word_in = A_BIST_EN ? A_BIST_DIN : A_DIN;

  always_ff @(posedge A_CLK) begin
    started <= 1'b1;
`ifdef OUTPUT_FREE
    held <= word_in;
`else
    if (read || !started)
      held <= word_in;
`endif
  end

  assign A_DOUT = started ? held : word_in;

endmodule
