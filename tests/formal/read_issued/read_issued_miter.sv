// The wrapper's read register against its two read_issued mutants, from the same inputs.
module read_issued_miter (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [5:0]  addr,
  input logic [63:0] wdata,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [5:0]  bist_addr,
  input logic [63:0] bist_wdata
);

  logic [63:0] rdata_original;
  logic [63:0] rdata_bist_read;
  logic [63:0] rdata_function_read;

  sram_64x64 u_original (
    .clk        (clk),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata_original),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x64_bist_read u_bist_read (
    .clk        (clk),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata_bist_read),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x64_function_read u_function_read (
    .clk        (clk),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata_function_read),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // START AND PROPERTIES
  // Every read register starts equal to the macro's output, as from the all-zeros or all-ones start
  // of sign-off's simulations. The macro model shows its data pins until the first edge.
  logic [63:0] macro_start;

  assign macro_start = bist_en ? bist_wdata : wdata;

  always_comb begin
    if ($initstate)
      assume (rdata_original == macro_start && rdata_bist_read == macro_start
              && rdata_function_read == macro_start);
    assert (rdata_bist_read == rdata_original);
    assert (rdata_function_read == rdata_original);
  end

endmodule
