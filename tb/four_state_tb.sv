`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF = 3.756;
  localparam real FE_HALF   = 12.207;

  // PINS
  logic       core_clk;
  logic       rst_n;
  logic       fe_clk;
  logic       fe_strobe;
  logic [7:0] fe_data;
  wire        fr_clk;
  wire        fr_valid;
  wire  [1:0] fr_pair;
  wire  [7:0] fr_data;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq_n;
  logic       scan_en;
  logic       test_mode;
  wire        bist_done;
  wire        bist_fail;
  logic       spare_in;

  mahlab_rx dut (
    .fe_clk    (fe_clk),
    .fe_strobe (fe_strobe),
    .fe_data   (fe_data),
    .fr_clk    (fr_clk),
    .fr_valid  (fr_valid),
    .fr_pair   (fr_pair),
    .fr_data   (fr_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq_n     (irq_n),
    .rst_n     (rst_n),
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .spare_in  (spare_in)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    fe_clk = 1'b0;
    #5.0;
    forever #(FE_HALF) fe_clk = !fe_clk;
  end

  // OBSERVED SIGNALS
  // Chip pins, both sides of the partition's control ports, and the reset
  // synchronizers.
  localparam int SIGNALS = 24;

  logic [7:0] observed [SIGNALS];
  string      names [SIGNALS];
  int         widths [SIGNALS];
  int         unknown_cycles [SIGNALS];

  initial begin
    names[0]  = "fr_clk";
    names[1]  = "fr_valid";
    names[2]  = "fr_pair";
    names[3]  = "fr_data";
    names[4]  = "spi_miso";
    names[5]  = "irq_n";
    names[6]  = "bist_done";
    names[7]  = "bist_fail";
    names[8]  = "rx_dsp.clk";
    names[9]  = "rx_dsp.rst_n";
    names[10] = "rx_dsp.smp_valid";
    names[11] = "rx_dsp.smp_ready";
    names[12] = "rx_dsp.dec_valid";
    names[13] = "rx_dsp.dsp_busy";
    names[14] = "rx_dsp.reg_req";
    names[15] = "rx_dsp.reg_ack";
    names[16] = "rx_dsp.reg_irq";
    names[17] = "rx_dsp.bist_start";
    names[18] = "rx_dsp.bist_busy";
    names[19] = "rx_dsp.bist_done";
    names[20] = "rx_dsp.bist_fail";
    names[21] = "rx_dsp.scan_out";
    names[22] = "core_rst_n";
    names[23] = "fe_rst_n";

    for (int i = 0; i < SIGNALS; i++) begin
      widths[i] = 1;
    end
    widths[2]  = 2;
    widths[3]  = 8;
    widths[20] = 6;
    widths[21] = 8;
  end

  always_comb begin
    observed[0]  = {7'b0, fr_clk};
    observed[1]  = {7'b0, fr_valid};
    observed[2]  = {6'b0, fr_pair};
    observed[3]  = fr_data;
    observed[4]  = {7'b0, spi_miso};
    observed[5]  = {7'b0, irq_n};
    observed[6]  = {7'b0, bist_done};
    observed[7]  = {7'b0, bist_fail};
    observed[8]  = {7'b0, dut.u_rx_dsp.clk};
    observed[9]  = {7'b0, dut.u_rx_dsp.rst_n};
    observed[10] = {7'b0, dut.u_rx_dsp.smp_valid};
    observed[11] = {7'b0, dut.u_rx_dsp.smp_ready};
    observed[12] = {7'b0, dut.u_rx_dsp.dec_valid};
    observed[13] = {7'b0, dut.u_rx_dsp.dsp_busy};
    observed[14] = {7'b0, dut.u_rx_dsp.reg_req};
    observed[15] = {7'b0, dut.u_rx_dsp.reg_ack};
    observed[16] = {7'b0, dut.u_rx_dsp.reg_irq};
    observed[17] = {7'b0, dut.u_rx_dsp.bist_start};
    observed[18] = {7'b0, dut.u_rx_dsp.bist_busy};
    observed[19] = {7'b0, dut.u_rx_dsp.bist_done};
    observed[20] = {2'b0, dut.u_rx_dsp.bist_fail};
    observed[21] = dut.u_rx_dsp.scan_out;
    observed[22] = {7'b0, dut.core_rst_n};
    observed[23] = {7'b0, dut.fe_rst_n};
  end

  // SAMPLING
  // Every signal is sampled on both core clock edges from the release of
  // rst_n on, so a gated clock that carries X is caught in either phase.
  logic judging;
  int   samples;

  initial begin
    judging = 1'b0;
    samples = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_cycles[i] = 0;
    end
  end

  always @(core_clk) begin
    if (judging) begin
      #0.5;
      samples++;
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(observed[i])) begin
          unknown_cycles[i]++;
        end
      end
    end
  end

  // STIMULUS
  // rst_n stays X for the first nanosecond, so that its fall comes after
  // time zero as an edge that every asynchronous clear sees.
  real reset_ns;
  int  cycles_after;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 100.0;
    end
    if (!$value$plusargs("cycles=%d", cycles_after)) begin
      cycles_after = 500;
    end

    fe_strobe = 1'b0;
    fe_data   = 8'h00;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    spare_in  = 1'b0;

    #1.0;
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      #(reset_ns);
    end
    rst_n = 1'b1;
    judging = 1'b1;

    repeat (cycles_after) @(posedge core_clk);
    judging = 1'b0;
    #1.0;

    // REPORT
    $display("RESET %0.3f ns", reset_ns);
    $display("SAMPLES %0d", samples);
    for (int i = 0; i < SIGNALS; i++) begin
      $display("SIGNAL %s %0d %b %0d", names[i], widths[i], observed[i], unknown_cycles[i]);
    end
    $display("END");
    $finish(0);
  end

endmodule
