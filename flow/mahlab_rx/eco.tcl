source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

# The test modes' hold is repaired once more on the routed top with its
# extracted parasitics. Their stages before routing repair on a trial
# global route (BIST) or on placement estimates (shift), and r14's top then
# missed hold by 0.086 ns at typical, 0.077 ns at fast and 0.064 ns at slow
# in both modes, from the front end's FIFO words into u_fe_rx/smp_pair and
# smp_data: the capturing registers' leaf lies behind two long-wire buffers
# on the core tree (0.50 ns at typical), which the estimates read shorter. These
# modes have no generated clock, so all three corners share the session.
set input $::env(STAGE_INPUT)
set output eco_$mode
set ::env(SDC_FILE) constraints/mahlab_rx.$mode.sdc
read_corners {slow typ fast}
set ::clock_tree_built 1
load_stage $input
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
read_corner_spefs $build/$input.spef
report_worst_slack -max
report_worst_slack -min

start_eco $max_layer

# TEST CLOCK BALANCE ON ROUTED WIRES
# The shift stage balances the test clocks on placement estimates. On r16's
# first routed top the front-end registers ran about 0.5 ns ahead of the
# core's at the slow corner, and u_fe_rx/beat_data[0] stood 0.570 ns before
# the mean in bist, over the 0.5 ns of port skew. As in the shift stage,
# buffers go in series ahead of each test clock mux's core input until the
# group's mean arrival is within 0.1 ns of the others'. The path serves
# shift and BIST alike, so the shift pass does it for both.
if {$mode eq "shift"} {
  source /opt/signoff/sdc.tcl
  source flow/mahlab_rx/test_clocks.tcl
  foreach mux {u_fe_clock_mux u_spi_clock_mux u_framer_clock_mux} {
    set inst [[ord::get_db_block] findInst u_test_ctrl/$mux.u_cell]
    set group [clocked_registers [[$inst findITerm X] getNet]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set added 0
    while {$added < 20} {
      set lead [expr {-[group_lag $group]}]
      if {$lead < 0.1} break
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_test_ctrl?$mux.u_cell/A1] -location $location \
        -buffer_name routed_clock_balance_${mux}_$added -net_name routed_clock_balance_${mux}_${added}_out
      incr added
    }
    puts [format "Routed test clock balance, %s: %d buffers for %d registers, %.3f ns ahead" $mux $added [llength $group] $lead]
  }
}

# HOLD REPAIR
# New nets have no extracted parasitics, so the hold margin is the test-mode
# stages' 0.05 ns, and setup keeps 0.3 ns on each delayed path.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -max_buffer_percent 2
global_connect
report_worst_slack -max
report_worst_slack -min

legalize_eco
lassign [reroute_eco $build/reports/$input.drc.rpt] changed rerouted
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]

save_stage $output

# FIGURES
# Timing waits for extraction in the finishing stage.
report_stage $output 0
set metrics [open $build/reports/$output.metrics a]
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc [count_markers $build/reports/$output.drc.rpt]"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
