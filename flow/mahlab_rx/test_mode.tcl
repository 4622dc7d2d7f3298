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
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer

# TRIAL GLOBAL ROUTE
# The test clocks are balanced and BIST is repaired on a trial global route,
# whose guides the routing stage replaces. On placement estimates the front-
# end registers balanced in test mode came out up to 0.6 ns early once
# extracted, their port registers beyond the 0.5 ns allowed from the port
# registers' mean in BIST, and the BIST hold repair of the fe_data pads'
# scan data nets, which cross the core, passed and then missed by up to
# 0.7 ns at sign-off.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_layer 0.15
global_route -allow_congestion
if {$mode eq "bist"} {
  global_route -start_incremental
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TEST CLOCK BALANCE
# The test clock muxes take core_clk from the early branch that feeds the
# partition's root gate, while the core registers sit behind the buffers that
# balance them against the partition, so the SPI and front-end registers ran
# 1.3 ns ahead of the core's in test mode. Delay cells go in series ahead of
# each mux's core input until its registers' mean arrival meets the core's.
if {$mode eq "shift"} {
  source /opt/signoff/sdc.tcl
  source flow/mahlab_rx/test_clocks.tcl

  set block [ord::get_db_block]
  foreach mux {u_fe_clock_mux u_spi_clock_mux u_framer_clock_mux} {
    set inst [$block findInst u_test_ctrl/$mux.u_cell]
    set group [clocked_registers [[$inst findITerm X] getNet]]
    set added 0
    while {$added < 40} {
      set lead [expr {-[group_lag $group]}]
      if {$lead < 0.1} break
      delay_clock_input $inst A1 test_clock_balance_${mux}_$added $lead
      incr added
      estimate_parasitics -global_routing
    }
    puts [format "Test clock balance, %s: %d buffers for %d registers, %.3f ns ahead" $mux $added [llength $group] $lead]
  }
  global_connect

  # Shift is repaired on placement estimates. The global router cannot
  # follow the buffers made here in the database, and the resizer then
  # stops on inconsistent parasitics (EST-0104); BIST's repair on the
  # trial route also covers the scan data inputs.
  estimate_parasitics -placement
}

# REPAIR
# The trial route read spi_mosi's BIST hold 0.055 ns better than extraction
# did, so BIST keeps 0.1 ns of hold margin, and the hold repair keeps 0.4 ns
# of setup on the paths that it delays. The chain heads' scan data inputs
# take no BIST repair, since the BIST constraints drop those paths. A
# margin of 0.25 ns, for fe_data[0]'s hold at -0.106 ns on r14's first top,
# left the top's global route with 82 overflows (r14).
if {$mode eq "bist"} {
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10
  global_connect
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.4 -max_buffer_percent 15
} else {
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
}
global_connect

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement
if {$mode eq "bist"} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

save_stage $mode
report_stage $mode
report_loaded_corner_slack $mode
