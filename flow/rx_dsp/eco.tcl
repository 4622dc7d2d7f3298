source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl

read_corners {slow fast}
set ::clock_tree_built 1
load_stage route
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE REPAIR
# Each cell's master and place are kept, so that only new and resized cells
# move when the rows are legalised again.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers
set places_before [cell_places]

# REPAIR
# Slews, loads and hold are repaired in full. Setup is repaired by sizing
# alone, since new buffers on the long FFE paths gain little and each one
# is another net to route.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -skip_buffering -max_passes 10
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
global_connect
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# LEGAL PLACEMENT
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED CELLS
set changed 0
dict for {name state} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $state} {
    incr changed
  }
}

# SIGNAL WIRES
# After extraction in the same session the router could not read the wires
# back (DRT-1010, non-orthogonal wires at SRAM and port pins), so every signal
# wire is taken out and the block is routed again from new guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "ECO: $changed cells new, resized or moved; $rerouted nets routed again"

# ROUTING
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
global_route -congestion_iterations 30
set route_arguments [list -output_drc $build/reports/eco.drc.rpt -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
if {[check_antennas -report_file $build/reports/eco.antenna.rpt] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route {*}$route_arguments
}
set antenna_violations [check_antennas -report_file $build/reports/eco.antenna.rpt]

save_stage eco

# FIGURES
# Timing waits for extraction in the finishing stage.
report_stage eco 0
set markers 0
if {[file exists $build/reports/eco.drc.rpt]} {
  set report [open $build/reports/eco.drc.rpt]
  set markers [regexp -all -line {violation type:} [read $report]]
  close $report
}
set metrics [open $build/reports/eco.metrics a]
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc $markers"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
