// Test-mode clock selection, scan pad sharing and BIST start from the pads.
module test_ctrl (
  input  logic       core_clock,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // clock selection
  input  logic       fe_clock_from_pad,
  input  logic       spi_clock_from_pad,
  input  logic       clk_fr_q,
  output logic       fe_clock,
  output logic       spi_clock,
  output logic       framer_clock,

  // scan pads
  input  logic [7:0] fe_data,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out,

  // framer pads
  input  logic       clk_fr,
  input  logic       fr_valid,
  input  logic [1:0] fr_pair,
  input  logic [7:0] fr_data,
  output logic       fr_clk_to_pad,
  output logic       fr_valid_to_pad,
  output logic [1:0] fr_pair_to_pad,
  output logic [7:0] fr_data_to_pad,

  // BIST pads
  input  logic       result_done,
  input  logic       result_fail_any,
  output logic       bist_done_to_pad,
  output logic       bist_fail_to_pad,
  output logic       pad_bist_request
);

  // TEST CLOCKS
  clk_mux u_fe_clock_mux (
    .clk0    (fe_clock_from_pad),
    .clk1    (core_clock),
    .select  (test_mode),
    .clk_out (fe_clock)
  );

  clk_mux u_spi_clock_mux (
    .clk0    (spi_clock_from_pad),
    .clk1    (core_clock),
    .select  (test_mode),
    .clk_out (spi_clock)
  );

  clk_mux u_framer_clock_mux (
    .clk0    (clk_fr_q),
    .clk1    (core_clock),
    .select  (test_mode),
    .clk_out (framer_clock)
  );

  // SCAN PADS
  // The chains are stitched later; these gates keep the partition's scan
  // inputs quiet in function mode.
  assign scan_in = fe_data & {8{test_mode}};

  assign fr_data_to_pad  = test_mode ? scan_out : fr_data;
  assign fr_clk_to_pad   = clk_fr && !test_mode;
  assign fr_valid_to_pad = fr_valid && !test_mode;
  assign fr_pair_to_pad  = fr_pair & {2{!test_mode}};

  // BIST PADS
  assign bist_done_to_pad = result_done;
  assign bist_fail_to_pad = result_fail_any;

  // The first core cycle after reset samples the test pads once.
  logic reset_released;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_released   <= 1'b0;
      pad_bist_request <= 1'b0;
    end else begin
      reset_released   <= 1'b1;
      pad_bist_request <= !reset_released && test_mode && !scan_en;
    end
  end

endmodule
