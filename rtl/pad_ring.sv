// Pad ring of the 64-pin QFN, instances in counter-clockwise pin order.
module pad_ring (
  // outside pins
  input  logic       fe_clk,
  input  logic       fe_strobe,
  input  logic [7:0] fe_data,
  output wire        fr_clk,
  output wire        fr_valid,
  output wire  [1:0] fr_pair,
  output wire  [7:0] fr_data,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output wire        irq_n,
  input  logic       rst_n,
  input  logic       core_clk,
  input  logic       scan_en,
  input  logic       test_mode,
  output wire        bist_done,
  output wire        bist_fail,
  input  logic       spare_in,

  // core side
  output logic       fe_clk_from_pad,
  output logic       fe_strobe_from_pad,
  output logic [7:0] fe_data_from_pad,
  input  logic       fr_clk_to_pad,
  input  logic       fr_valid_to_pad,
  input  logic [1:0] fr_pair_to_pad,
  input  logic [7:0] fr_data_to_pad,
  output logic       spi_sclk_from_pad,
  output logic       spi_cs_n_from_pad,
  output logic       spi_mosi_from_pad,
  input  logic       spi_miso_to_pad,
  input  logic       irq_n_to_pad,
  output logic       rst_n_from_pad,
  output logic       core_clk_from_pad,
  output logic       scan_en_from_pad,
  output logic       test_mode_from_pad,
  input  logic       bist_done_to_pad,
  input  logic       bist_fail_to_pad,
  output logic       spare_in_from_pad
);

  // WEST, NORTH TO SOUTH
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

  sg13g2_IOPadIn u_pad_fe_data_7 (
    .pad (fe_data[7]),
    .p2c (fe_data_from_pad[7])
  );

  sg13g2_IOPadIn u_pad_fe_data_6 (
    .pad (fe_data[6]),
    .p2c (fe_data_from_pad[6])
  );

  sg13g2_IOPadIn u_pad_fe_data_5 (
    .pad (fe_data[5]),
    .p2c (fe_data_from_pad[5])
  );

  sg13g2_IOPadIn u_pad_fe_data_4 (
    .pad (fe_data[4]),
    .p2c (fe_data_from_pad[4])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();

  sg13g2_IOPadIn u_pad_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_from_pad)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();

  sg13g2_IOPadIn u_pad_fe_strobe (
    .pad (fe_strobe),
    .p2c (fe_strobe_from_pad)
  );

  sg13g2_IOPadIn u_pad_fe_data_3 (
    .pad (fe_data[3]),
    .p2c (fe_data_from_pad[3])
  );

  sg13g2_IOPadIn u_pad_fe_data_2 (
    .pad (fe_data[2]),
    .p2c (fe_data_from_pad[2])
  );

  sg13g2_IOPadIn u_pad_fe_data_1 (
    .pad (fe_data[1]),
    .p2c (fe_data_from_pad[1])
  );

  sg13g2_IOPadIn u_pad_fe_data_0 (
    .pad (fe_data[0]),
    .p2c (fe_data_from_pad[0])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

  // SOUTH, WEST TO EAST
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_from_pad)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_from_pad)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();

  sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (bist_done_to_pad)
  );

  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (bist_fail_to_pad)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  sg13g2_IOPadIn u_pad_spare_in (
    .pad (spare_in),
    .p2c (spare_in_from_pad)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_2 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_south_2 ();

  // EAST, SOUTH TO NORTH
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  sg13g2_IOPadOut16mA u_pad_fr_data_0 (
    .pad (fr_data[0]),
    .c2p (fr_data_to_pad[0])
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_1 (
    .pad (fr_data[1]),
    .c2p (fr_data_to_pad[1])
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_2 (
    .pad (fr_data[2]),
    .c2p (fr_data_to_pad[2])
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_3 (
    .pad (fr_data[3]),
    .c2p (fr_data_to_pad[3])
  );

  sg13g2_IOPadOut16mA u_pad_fr_pair_0 (
    .pad (fr_pair[0]),
    .c2p (fr_pair_to_pad[0])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();

  sg13g2_IOPadOut16mA u_pad_fr_clk (
    .pad (fr_clk),
    .c2p (fr_clk_to_pad)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();

  sg13g2_IOPadOut16mA u_pad_fr_pair_1 (
    .pad (fr_pair[1]),
    .c2p (fr_pair_to_pad[1])
  );

  sg13g2_IOPadOut16mA u_pad_fr_valid (
    .pad (fr_valid),
    .c2p (fr_valid_to_pad)
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_4 (
    .pad (fr_data[4]),
    .c2p (fr_data_to_pad[4])
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_5 (
    .pad (fr_data[5]),
    .c2p (fr_data_to_pad[5])
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_6 (
    .pad (fr_data[6]),
    .c2p (fr_data_to_pad[6])
  );

  sg13g2_IOPadOut16mA u_pad_fr_data_7 (
    .pad (fr_data[7]),
    .c2p (fr_data_to_pad[7])
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

  // NORTH, EAST TO WEST
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  sg13g2_IOPadOut16mA u_pad_irq_n (
    .pad (irq_n),
    .c2p (irq_n_to_pad)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_from_pad)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_from_pad)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_to_pad)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_from_pad)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_from_pad)
  );

  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_from_pad)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();

endmodule
