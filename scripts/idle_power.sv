// Bench wrapper that writes each change of the chip's pins, with its time, to a file.
`timescale 1ns / 1ps

module idle_power_record;

  mahlab_rx_tb bench ();

  wire [17:0] inputs = {bench.core_clk, bench.rst_n, bench.fe_clk, bench.fe_strobe, bench.fe_data, bench.spi_sclk,
                        bench.spi_cs_n, bench.spi_mosi, bench.scan_en, bench.test_mode, bench.spare_in};
  wire [15:0] outputs = {bench.fr_clk, bench.fr_valid, bench.fr_pair, bench.fr_data, bench.spi_miso, bench.irq_n,
                         bench.bist_done, bench.bist_fail};

  integer file = 0;
  string  path;

  initial begin
    if (!$value$plusargs("pins_file=%s", path))
      path = "pins.txt";
    file = $fopen(path, "w");
  end

  always @(inputs, outputs)
    if (file != 0)
      $fwrite(file, "%0.3f %b %b\n", $realtime, inputs, outputs);

  final
    $fclose(file);

endmodule
