source flow/mahlab_rx/setup.tcl
source flow/lib/scan.tcl

read_libraries slow
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
avoid_cells

set block [ord::get_db_block]
proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|/)$name\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no instance $name"
}

# ABC BUFFERS
remove_buffers

# SCAN FLOPS
# Reset synchronizers stay out of the chains: the flop whose D is tied high
# and the flop behind it.
set synchronizers {}
foreach inst [$block getInsts] {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
  foreach driver [[$d getNet] getITerms] {
    if {[[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      lappend synchronizers [$inst getName]
      foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
          lappend synchronizers [[$load getInst] getName]
        }
      }
    }
  }
}

# Registers that drive a reset stay out as well. The partition's reset
# register in a chain reset the partition with the chain's data in shift.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
  foreach load [[$q getNet] getITerms] {
    set pin [[$load getMTerm] getName]
    if {$pin eq "RESET_B" || ($pin eq "rst_n" && [[[$load getInst] getMaster] isBlock])} {
      lappend synchronizers [$inst getName]
      break
    }
  }
}
set synchronizers [lsort -unique $synchronizers]
puts "Kept out of scan: $synchronizers"
set_dont_touch [get_cells $synchronizers]
set scan_enable [[[find_inst u_pad_scan_en] findITerm p2c] getNet]
insert_scan_flops [$scan_enable getName]
unset_dont_touch [get_cells $synchronizers]

# CORE SIZE
# The outline is fixed at its size at RTL freeze, and the partition must fit
# inside it with the band on every side.
set partition [find_inst u_rx_dsp]
set partition_width [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set least_side [expr {max($partition_width, $partition_height) + 2 * ($partition_band + $macro_halo)}]
if {min($core_width, $core_height) < $least_side} {
  error "the partition needs a core of $least_side um a side"
}
set row_height 3.78
set site_width 0.48
set core_x [expr {ceil(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {ceil(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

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

# PAD RING
# The pads' abutting supply rails join the chip's nets, not nets of their own.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

foreach {side row} {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH} {
  set pads {}
  foreach name [dict get $pin_sides $side] {
    lappend pads [[find_inst $name] getName]
  }
  place_pads -row $row {*}$pads
}
place_corners sg13g2_Corner

# Fillers close every gap, so no supply pad abuts another pad.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 -70.0] $pads
remove_io_rows

# PARTITION
set x [expr {$core_x + round(($core_width - $partition_width) / 2 / $site_width) * $site_width}]
set y [expr {$core_y + round(($core_height - $partition_height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [$partition getName] -location [list $x $y] -orientation R0 -exact
$partition setPlacementStatus FIRM

set box [$partition getBBox]
create_blockage -region [list \
  [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
  [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
report_stage floorplan 0
