set design mahlab_rx
set build build/mahlab_rx
source flow/lib/stage.tcl
source flow/lib/clocks.tcl

# VIEWS
set with_pads 1
set extra_lefs {build/rx_dsp/rx_dsp.lef}
set extra_libs {build/rx_dsp/rx_dsp_slow.lib}

# FLOORPLAN
# Outline frozen at RTL freeze: the top's 101,256 um2 of cells at 52% around
# the 1,559.52 x 1,561.14 um partition give a core of 1,701.60 x 1,704.78 um
# on whole sites and rows, and the 360 um pad ring on every side a 2,425 um die.
set die_side 2425.0
set core_width 1701.60
set core_height 1704.78
set partition_band 60.0
set macro_plan {u_rx_dsp R0}
set macro_halo 10.0

# Die edge to pads: seal ring clearance and bond pad, then the 180 um pad
# cell, then room for the core ring and the pad connections.
set io_offset 140.0
set io_length 180.0
set pads_to_core 40.0

# Pads in place_pads order: west and east bottom to top, north and south left
# to right. The package's pin order runs counter-clockwise from the west's
# north end.
set pad_cells 1
set pin_sides {
  west {
    u_pad_iovss_west_0 u_pad_vss_west_1 u_pad_vdd_west_1
    u_pad_fe_data_0 u_pad_fe_data_1 u_pad_fe_data_2 u_pad_fe_data_3 u_pad_fe_strobe
    u_pad_vss_west_0 u_pad_fe_clk u_pad_vdd_west_0
    u_pad_fe_data_4 u_pad_fe_data_5 u_pad_fe_data_6 u_pad_fe_data_7 u_pad_iovdd_west_0
  }
  south {
    u_pad_vdd_south_0 u_pad_vss_south_0 u_pad_iovdd_south_0
    u_pad_scan_en u_pad_test_mode u_pad_iovss_south_0
    u_pad_vdd_south_1 u_pad_vss_south_1 u_pad_iovdd_south_1
    u_pad_bist_done u_pad_bist_fail u_pad_iovss_south_1
    u_pad_spare_in u_pad_iovdd_south_2 u_pad_vdd_south_2 u_pad_vss_south_2
  }
  east {
    u_pad_iovss_east_0
    u_pad_fr_data_0 u_pad_fr_data_1 u_pad_fr_data_2 u_pad_fr_data_3 u_pad_fr_pair_0
    u_pad_vdd_east_0 u_pad_fr_clk u_pad_vss_east_0
    u_pad_fr_pair_1 u_pad_fr_valid u_pad_fr_data_4 u_pad_fr_data_5 u_pad_fr_data_6 u_pad_fr_data_7
    u_pad_iovdd_east_0
  }
  north {
    u_pad_iovss_north_2 u_pad_iovdd_north_1 u_pad_spi_cs_n u_pad_vss_north_1
    u_pad_spi_sclk u_pad_vdd_north_1 u_pad_spi_mosi u_pad_spi_miso
    u_pad_iovss_north_1 u_pad_iovdd_north_0 u_pad_vss_north_0 u_pad_core_clk
    u_pad_vdd_north_0 u_pad_rst_n u_pad_irq_n u_pad_iovss_north_0
  }
}

# POWER GRID
# TopMetal2 keeps 5 um beside any line wider than 5 um, so the ring's 10 um
# lines stand 5 um apart.
set ring_width 10.0
set ring_spacing 5.0
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 50.4

# PLACEMENT
set place_density 0.55

# Framer clocks, each with the last pin before its source
set forwarded_clocks {
  clk_fr   u_pad_ring/u_pad_fr_clk/pad
  clk_fr_q u_test_ctrl/u_framer_clock_mux.u_cell/A0
}

# Ports and pad outputs that the SDCs hold by case analysis in every mode
proc test_pads {} {
  concat [get_ports {scan_en test_mode}] [get_pins {u_pad_ring?u_pad_scan_en/p2c u_pad_ring?u_pad_test_mode/p2c}]
}

# ROUTING
set min_layer Metal2
set max_layer TopMetal2

# Stage figures for the corners that the session has loaded: the top's
# clock tree and routing stages load one corner each.
proc report_loaded_corner_slack {name} {
  global build
  set metrics [open $build/reports/$name.metrics a]
  foreach corner_name [sta::scenes] {
    puts $metrics "setup_wns_${corner_name}_ns [format %.3f [sta::worst_slack -max -corner $corner_name]]"
    puts $metrics "hold_wns_${corner_name}_ns [format %.3f [sta::worst_slack -min -corner $corner_name]]"
  }
  close $metrics
  report_clock_skew > $build/reports/$name.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$name.electrical.rpt
}
