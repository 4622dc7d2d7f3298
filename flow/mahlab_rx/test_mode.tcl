source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

# In the shift and BIST modes the front-end, SPI and framer registers run on
# core_clk through the test clock muxes, with other latencies than in
# function, and the pads' test budgets hold their inputs. These modes have no
# generated clock, so both corners can share the session.
set ::env(SDC_FILE) constraints/mahlab_rx.$mode.sdc
read_corners {slow fast}
set ::clock_tree_built 1
load_stage $previous_stage
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
if {$mode eq "bist"} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
  global_connect
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
global_connect

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

estimate_parasitics -placement
save_stage $mode
report_stage $mode
report_loaded_corner_slack $mode
