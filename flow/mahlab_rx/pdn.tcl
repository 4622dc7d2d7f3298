source flow/mahlab_rx/setup.tcl

read_libraries slow
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A ring on both top metals is fed by the core supply pads. TopMetal2 straps
# cross the whole core, TopMetal1 straps stand in the band around the
# partition, and Metal1 rails feed the band's cells.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION
# Its TopMetal1 straps are its supply pins; TopMetal2 joins them from above.
define_pdn_grid -name partition -macro -cells rx_dsp -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

save_stage pdn
report_stage pdn 0
