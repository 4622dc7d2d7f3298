`timescale 1ns/1ps

module top_tb;

  logic       fe_clk = 1'b0;
  logic       fe_strobe = 1'b1;
  logic [7:0] fe_data = '0;
  wire        fr_clk;
  wire        fr_valid;
  wire  [1:0] fr_pair;
  wire  [7:0] fr_data;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  logic       rst_n = 1'b1;
  logic       core_clk = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  wire        bist_done;
  wire        bist_fail;
  logic       spare_in = 1'b1;

  mahlab_rx dut (.*);

  int errors = 0;

  // CLOCKS
  always #3.756 core_clk = !core_clk;
  always #12.207 fe_clk = !fe_clk;

  // CHECKS
  task automatic expect_equal(input string what, input logic [15:0] seen, input logic [15:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s: 0x%04h, expected 0x%04h", what, seen, wanted);
      errors++;
    end
  endtask

  // SPI HOST
  // Mode 0 at 25 MHz. MISO is checked low through the command and turnaround.
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] write_data,
                              output logic [15:0] read_data);
    logic [31:0] out;
    int          clocks;

    out       = command[7] ? {command, 24'd0} : {command, write_data, 8'd0};
    clocks    = command[7] ? 32 : 24;
    read_data = '0;

    spi_cs_n = 1'b0;
    #20;
    for (int i = 0; i < clocks; i++) begin
      spi_mosi = out[31 - i];
      #20 spi_sclk = 1'b1;
      if (i >= 16) begin
        read_data = {read_data[14:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        $display("FAIL spi_miso not low in clock %0d", i);
        errors++;
      end
      #20 spi_sclk = 1'b0;
    end

    // Select rises 10 ns after the last edge, the shortest the host allows.
    #10 spi_cs_n = 1'b1;
    #40;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer({1'b0, address}, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer({1'b1, address}, 16'd0, data);
  endtask

  // FRONT-END SOURCE
  // One frame of eight words, pair p even and odd, sample = base + word index.
  // The strobe is left high afterwards, which completes no word, so the bus
  // stays idle between frames.
  task automatic fe_frame(input logic [13:0] base);
    logic [13:0] sample;
    for (int w = 0; w < 8; w++) begin
      sample = base + 14'(w);
      @(negedge fe_clk);
      fe_strobe = w == 0;
      fe_data   = {2'(w / 2), sample[13:8]};
      @(negedge fe_clk);
      fe_strobe = 1'b0;
      fe_data   = sample[7:0];
    end
    @(negedge fe_clk);
    fe_strobe = 1'b1;
  endtask

  // FRAMER SINK
  logic [9:0] framer_bytes [$];

  always @(posedge fr_clk) begin
    if (fr_valid) begin
      framer_bytes.push_back({fr_pair, fr_data});
    end
  end

  // SEQUENCE
  logic [15:0] value;
  logic [79:0] stream;

  // Reset falls after the clocks have run, so that every derived reset sees
  // a falling edge in a simulator that starts variables at zero.
  initial begin
    #100 rst_n = 1'b0;
    #100 rst_n = 1'b1;
    #500;

    // chip registers
    spi_read(7'h00, value);
    expect_equal("CHIP_ID", value, 16'h4D52);

    spi_write(7'h01, 16'h0004);
    spi_read(7'h01, value);
    expect_equal("CONTROL", value, 16'h0004);

    spi_read(7'h02, value);
    expect_equal("STATUS", value, 16'h0040);

    // partition register through reg_
    spi_write(7'h24, 16'h1234);
    spi_read(7'h24, value);
    expect_equal("PRED0", value, 16'h1234);

    // BIST from SPI, with no pair enabled
    spi_write(7'h01, 16'h0006);
    #1000;
    spi_read(7'h03, value);
    expect_equal("BIST_RESULT", value, 16'h0104);
    expect_equal("bist pads", {14'd0, bist_done, bist_fail}, 16'h0003);

    // front-end words on smp_
    spi_write(7'h20, 16'h000F);
    repeat (3) fe_frame(14'h1230);
    #200;
    spi_read(7'h3E, value);
    expect_equal("words received", value, 16'd24);
    spi_read(7'h3F, value);
    expect_equal("last word", value, {1'b0, 2'd3, 13'h1237});

    // BIST refused while a pair is enabled
    spi_write(7'h01, 16'h0006);
    spi_read(7'h02, value);
    expect_equal("STATUS after refused BIST", value & 16'h0020, 16'h0020);

    // dec_ burst to the framer bus
    spi_write(7'h3F, {9'd0, 5'd7, 2'd2});
    #1000;
    for (int i = 0; i < 16; i++) begin
      stream[5 * i +: 5] = 5'(7 + i);
    end
    expect_equal("framer byte count", 16'(framer_bytes.size()), 16'd10);
    for (int k = 0; k < 10 && k < framer_bytes.size(); k++) begin
      expect_equal("framer byte", {6'd0, framer_bytes[k]}, {6'd0, 2'd2, stream[8 * k +: 8]});
    end

    // soft reset clears the partition and the pair enables
    spi_write(7'h01, 16'h0001);
    spi_read(7'h24, value);
    expect_equal("PRED0 after soft reset", value, 16'h0000);

    // scan pads in test mode
    test_mode = 1'b1;
    scan_en   = 1'b1;
    fe_data   = 8'hA5;
    #20;
    expect_equal("scan out", {5'd0, fr_clk, fr_valid, fr_pair, fr_data}, 16'h00A5);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
