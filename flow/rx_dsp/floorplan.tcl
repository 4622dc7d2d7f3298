source flow/rx_dsp/setup.tcl
source flow/lib/scan.tcl

read_libraries slow
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
avoid_cells

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
insert_scan_flops scan_en

# CORE SIZE
# The outline is fixed at its size at RTL freeze; only the utilization moves.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 3.78
set site_width 0.48
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Core %.2f x %.2f um, %.1f%% used by %.0f um2 of cells and %.0f um2 of macros" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 takes the technology LEF's pitch of 3.28 um. On the platform's
# 2.28 um tracks, wires on neighbouring tracks break TM1.b, and the global
# router counts 44% more tracks than can be used.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_layer-$max_layer

# MACRO STACK
# Bands take what the macros leave of the core height, in the shares of band_share.
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|/)$name\[./\]" [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "no macro instance under $name"
}

set stack_height 0.0
foreach {name orient} $macro_plan {
  set stack_height [expr {$stack_height + [ord::dbu_to_microns [[[find_macro $name] getMaster] getHeight]]}]
}
# Back-to-back macros stand 2 um apart. Abutted, the tap cells' Metal2 at
# their edges lies 0.05 um apart against the 0.21 um of M2.b; 1 um apart,
# the NWells at their edges left too little PWell between them for NW.b1,
# which wants 1.8 um between NWells of different nets.
set pair_gap 2.0
set pair_lower {u_smp_hi u_coef_hi}
set band_total [expr {$core_height - $stack_height - [llength $pair_lower] * $pair_gap}]
set band_height {}
foreach share $band_share {
  lappend band_height [expr {floor($share * $band_total / $row_height) * $row_height}]
}

# The stack stands in the middle of the core's width, so that wires between
# the bands pass around it on either side.
set x [expr {$core_margin_x + floor(($core_width - [ord::dbu_to_microns [[[find_macro u_smp_lo] getMaster] getWidth]]) / 2 / $site_width) * $site_width}]
set y $core_margin_y
set gap_after {u_smp_lo 0 u_coef_mid 1 u_coef_lo 2}
foreach {name orient} $macro_plan {
  set inst [find_macro $name]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$name eq "u_tb"} {
    set y [expr {$core_margin_y + floor(($core_height - $height) / $row_height) * $row_height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set y [expr {$y + $height}]
  if {$name in $pair_lower} {
    set y [expr {$y + $pair_gap}]
  }
  if {[dict exists $gap_after $name]} {
    set y [expr {$y + [lindex $band_height [dict get $gap_after $name]]}]
  }
}

# KEEP-OUTS
# Each macro keeps standard cells away by macro_halo, and by pin_side_halo on
# the edge that carries its pins (south for R0, north for MX).
foreach {name orient} $macro_plan {
  set box [[find_macro $name] getBBox]
  set llx [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set urx [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  set lly [expr {[ord::dbu_to_microns [$box yMin]] - ($orient eq "R0" ? $pin_side_halo : $macro_halo)}]
  set ury [expr {[ord::dbu_to_microns [$box yMax]] + ($orient eq "MX" ? $pin_side_halo : $macro_halo)}]
  create_blockage -region [list $llx $lly $urx $ury]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West edge at band A, east edge, and the north and south edges east of the stack
set stack_east [expr {[ord::dbu_to_microns [[[find_macro u_smp_lo] getBBox] xMax]] + $pin_side_halo}]
set band_a_bottom [expr {[ord::dbu_to_microns [[[find_macro u_smp_lo] getBBox] yMax]] + $pin_side_halo}]
set band_a_top [expr {[ord::dbu_to_microns [[[find_macro u_smp_hi] getBBox] yMin]] - $pin_side_halo}]
set clock_x [expr {$clock_pin_fraction * $die_width}]

set_io_pin_constraint -region left:$band_a_bottom-$band_a_top \
  -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region right:* \
  -pin_names [get_ports {dec_*}]
set_io_pin_constraint -region top:[expr {$clock_x - 10}]-[expr {$clock_x + 10}] \
  -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region top:$stack_east-$die_width \
  -pin_names [get_ports {reg_* dsp_busy}]
set_io_pin_constraint -region bottom:$stack_east-$die_width \
  -pin_names [get_ports {bist_* scan_* test_mode}]
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -corner_avoidance 20

save_stage floorplan
report_stage floorplan 0
