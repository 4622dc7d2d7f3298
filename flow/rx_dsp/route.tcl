source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl

read_corners {slow fast}
set ::clock_tree_built 1
load_stage route_global
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer

# DETAILED ROUTE
# The markers fell to about 1,020 by iteration 4 and stayed there, while
# iteration 10 ran for over a quarter of an hour, so the router stops after
# iteration 5 and the markers that remain are counted.
set route_arguments [list -output_drc $build/reports/route.drc.rpt -droute_end_iter 5 -verbose 1]
detailed_route {*}$route_arguments

# A second round repairs the antennas that detailed routing left. The filler
# cells make room for the diodes first and close the rows again after.
if {[check_antennas -report_file $build/reports/route.antenna.rpt] > 0} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route {*}$route_arguments
}
set antenna_violations [check_antennas -report_file $build/reports/route.antenna.rpt]

save_stage route

# FIGURES
# Timing waits for extraction in the finishing stage; here the router's own
# markers and the antenna count join the stage's figures.
set markers 0
if {[file exists $build/reports/route.drc.rpt]} {
  set report [open $build/reports/route.drc.rpt]
  set markers [regexp -all -line {violation type:} [read $report]]
  close $report
}
report_stage route 0
set metrics [open $build/reports/route.metrics a]
puts $metrics "drc $markers"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
