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
open_eco $input

# FRONT-END TEST CLOCK ON ROUTED WIRES
# The shift stage balances the test clocks on placement estimates. On r16's
# first routed top the front end's port registers (the fe_data capture
# registers) stood 0.10 to 0.57 ns before the mean arrival in bist at the
# slow corner, over the 0.5 ns of port skew. Their spread is centred on the
# mean by buffers ahead of the front-end test clock mux's core input, a
# path that serves shift and BIST alike. The count is fixed from the
# extracted arrivals before any buffer goes in, since the mux's input net
# loses its parasitics once its pin moves. A stage is taken at 0.19 ns,
# what five buf_2 added at the slow corner once routed in r16, less the
# share that the group's own registers add to the mean, and the count is
# rounded down. A balance to the group's mean arrival instead put
# beat_data[5] 0.541 ns after the mean and a scan lockup path into the SPI
# domain at -0.186 ns.
if {$mode eq "shift"} {
  source /opt/signoff/sdc.tcl
  source flow/mahlab_rx/test_clocks.tcl
  set mux u_fe_clock_mux
  set inst [[ord::get_db_block] findInst u_test_ctrl/$mux.u_cell]
  set ports [clocked_registers [[$inst findITerm X] getNet] fed_by_pad]
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set offsets {}
  dict for {pin corners} $pins {
    if {[get_full_name $pin] in $ports} {
      lappend offsets [expr {[dict get $corners slow] * 1e9 - $mean}]
    }
  }
  if {[llength $offsets] == 0} {
    error "no front-end port registers found behind $mux"
  }
  set earliest [tcl::mathfunc::min {*}$offsets]
  set latest [tcl::mathfunc::max {*}$offsets]
  set share [expr {double([llength [clocked_registers [[$inst findITerm X] getNet]]]) / [dict size $pins]}]
  set stages [expr {max(0, int(-($earliest + $latest) / 2.0 / (0.19 * (1.0 - $share))))}]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_test_ctrl?$mux.u_cell/A1] -location $location \
      -buffer_name routed_clock_balance_${mux}_$stage -net_name routed_clock_balance_${mux}_${stage}_out
  }
  puts [format "Front-end test clock: %d port registers from %.3f to %.3f ns about the mean, %.2f of the registers behind the mux, %d buffers" \
    [llength $offsets] $earliest $latest $share $stages]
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
