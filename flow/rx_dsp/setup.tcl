set design rx_dsp
set build build/rx_dsp
source flow/lib/stage.tcl

# VIEWS
set with_pads 0
set extra_lefs {}
set extra_libs {}

# FLOORPLAN
# Outline frozen at RTL freeze: 916,027 um2 of cells and 323,296 um2 of
# macros at 52% give a 1,543.8 um square, rounded up to whole sites and rows.
set core_width 1544.16
set core_height 1546.02
set core_margin_x 7.68
set core_margin_y 7.56

# Macros from the south edge up; bands A, B and C lie between the pairs.
set macro_plan {
  u_smp_lo   MX
  u_smp_hi   R0
  u_coef_mid MX
  u_coef_hi  R0
  u_coef_lo  MX
  u_tb       R0
}
set band_share {0.25 0.45 0.30}
set pin_side_halo 12.0
set macro_halo 6.0

# Port sides, each unit's ports facing its neighbour at the top
set pin_sides {
  west  {smp_*}
  east  {dec_*}
  north {clk rst_n reg_* dsp_busy}
  south {bist_* scan_* test_mode}
}

# The clock pin sits under the core_clk pad, the 12th of 16 north pads from the west.
set clock_pin_fraction 0.72

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 50.4
set macro_strap_width 2.2
set macro_strap_pitch 16.0

# PLACEMENT
set place_density 0.62

# ROUTING
set min_layer Metal2
set max_layer TopMetal1
