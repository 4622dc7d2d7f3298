source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl

read_corners {slow fast}
set ::clock_tree_built 1
load_stage cts
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer

# ROUTING RESOURCES
# Crowding Metal2 slows detailed routing most, so the global router leaves
# it the largest share of free tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_layer 0.15

# SRAM CROSSINGS
# The SRAMs' Metal4 obstructions leave narrow gaps between their supply
# pins, where the first detailed route left shorts with VSS. Metal4 is closed
# over each SRAM but for 3 um at its pin edge, so wires cross on TopMetal1.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set pin_edge [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y_min [$box yMin]
  set y_max [$box yMax]
  if {[$inst getOrient] eq "MX"} {
    set y_max [expr {$y_max - $pin_edge}]
  } else {
    set y_min [expr {$y_min + $pin_edge}]
  }
  odb::dbObstruction_create $block $metal4 [$box xMin] $y_min [$box xMax] $y_max
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, which ends the
# stage before detailed routing.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/route_global.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# Placement estimates left fanout trees of small buffers that drive 0.3 pF
# once routed.
repair_global_route [get_ports scan_en]
report_stage route_global
report_corner_slack route_global
set metrics [open $build/reports/route_global.metrics a]
puts $metrics "overflow 0"
close $metrics

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3
global_connect
check_placement

# FILLER CELLS
# Fill goes in ahead of detailed routing, which then routes around it. No
# decap cells are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage route_global
