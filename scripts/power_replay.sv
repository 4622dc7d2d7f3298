// Chip bench that replays the pin changes of a recorded run and compares the outputs with it.
`timescale 1ns / 1ps

module power_replay;

  logic [17:0] inputs = '0;
  wire         core_clk;
  wire         rst_n;
  wire         fe_clk;
  wire         fe_strobe;
  wire  [7:0]  fe_data;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         scan_en;
  wire         test_mode;
  wire         spare_in;
  wire         fr_clk;
  wire         fr_valid;
  wire  [1:0]  fr_pair;
  wire  [7:0]  fr_data;
  wire         spi_miso;
  wire         irq_n;
  wire         bist_done;
  wire         bist_fail;

  assign {core_clk, rst_n, fe_clk, fe_strobe, fe_data, spi_sclk, spi_cs_n, spi_mosi, scan_en, test_mode,
          spare_in} = inputs;

  mahlab_rx dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .spare_in  (spare_in)
  );

  wire [15:0] outputs = {fr_clk, fr_valid, fr_pair, fr_data, spi_miso, irq_n, bist_done, bist_fail};

  // COMPARE
  // Outputs count once the first pad reset has ended. The framer's pair and
  // data count only while the recorded fr_valid is high, and spi_miso only
  // while spi_cs_n is low, since the bench reads nothing else of them.
  logic [15:0] expected = '0;
  bit          reset_seen = 1'b0;
  bit          judged = 1'b0;
  int          compared = 0;
  int          mismatches = 0;
  real         first_mismatch = -1.0;

  function automatic logic [15:0] output_mask(input logic [15:0] value, input logic cs_n);
    logic [15:0] mask;
    mask = 16'hFFFF;
    if (!value[14])
      mask[13:4] = '0;
    if (cs_n)
      mask[3] = 1'b0;
    return mask;
  endfunction

  task automatic compare_outputs();
    logic [15:0] mask;
    if (!judged)
      return;
    mask = output_mask(expected, spi_cs_n);
    compared++;
    if ((outputs & mask) !== (expected & mask)) begin
      if (mismatches == 0) begin
        first_mismatch = $realtime;
        $display("MISMATCH at %0.3f ns: pins %b, recorded %b", $realtime, outputs, expected);
      end
      mismatches++;
    end
  endtask

  // REPLAY
  string path;
  integer file;
  real time_ns;
  logic [17:0] next_inputs;
  logic [15:0] next_outputs;

  initial begin
    if (!$value$plusargs("pins_file=%s", path))
      path = "pins.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REPLAY FAIL no file %s", path);
      $finish;
    end
    while ($fscanf(file, "%f %b %b\n", time_ns, next_inputs, next_outputs) == 3) begin
      if (time_ns > $realtime) begin
        #(time_ns - $realtime);
        compare_outputs();
      end
      if (reset_seen && next_inputs[16])
        judged = 1'b1;
      if (!next_inputs[16])
        reset_seen = 1'b1;
      inputs = next_inputs;
      expected = next_outputs;
    end
    #1.0;
    compare_outputs();
    verdict();
    if (compared == 0 || mismatches != 0)
      $fatal(1, "outputs differ from the recording");
    $finish;
  end

  // DUMP
  real start_ns = 0.0;
  real end_ns;
  string dump;

  initial begin
    if ($value$plusargs("trace_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("trace_file=%s", dump))
        dump = "trace.saif";
      #(start_ns);
      $dumpfile(dump);
      $dumpvars(0, dut);
      if ($value$plusargs("trace_end_ns=%f", end_ns)) begin
        #(end_ns - start_ns);
        $finish;
      end
    end
  end

  bit given = 1'b0;

  function automatic void verdict();
    if (given)
      return;
    given = 1'b1;
    if (compared == 0 || mismatches != 0)
      $display("REPLAY FAIL %0d mismatches of %0d comparisons, first at %0.3f ns", mismatches, compared,
               first_mismatch);
    else
      $display("REPLAY PASS %0d comparisons", compared);
  endfunction

  final begin
    $display("TRACE %0.1f %0.1f", start_ns, $realtime);
    verdict();
  end

endmodule
