source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

read_corners {slow}
set ::clock_tree_built 1
load_stage bist
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer

# PARTITION ANTENNAS
# The partition's abstract carries no antenna figures, so a net that crosses
# its edge can break the rule while check_antennas passes. Each of its inputs
# gets a diode beside the pin, and each gate that it drives a diode beside
# the gate; legalization then moves them onto rows.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rx_dsp"} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set targets {}
    if {[$pin isInputSignal]} {
      lappend targets $pin
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getName] ne [$inst getName]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master partition_antenna_[incr diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
}
puts "Partition antenna diodes: $diodes"
global_connect
detailed_placement
check_placement

# ROUTING RESOURCES
# Crowding Metal2 slows detailed routing most, so the global router leaves
# it the largest share of free tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_layer 0.15

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, which ends the
# stage before detailed routing.
set congestion_report $build/reports/route_global.congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TEST PADS AND LONG WIRES ON ROUTED WIRES
# As in placement, the test pads' nets and the scan data gates behind
# test_mode are repaired with the test pads free, and long nets are split;
# the rest of the repair keeps test_mode held, since the front-end and SPI
# registers would otherwise take core_clk through the test clock muxes in
# function. The margins are wider than the general repair's: with 10%,
# bist_fail_q's buffers drove 660 fF against 600 fF once extracted in r6.
unset_case_analysis [test_pads]
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect

# The repair's buffers are legalized without placement padding. With a site
# of padding on each side, legalization moved every cell by 5.3 um on
# average and the east band between the partition and the framer's pads
# ran out of vertical tracks: 1,287 congested gcells on r9's views, against
# none without padding on the same database.
detailed_placement
check_placement

# Every net is routed globally again after the repair: on r9's partition
# views the incremental router ran for over 20 minutes and then stopped
# with GRT-0232 at 7% usage.
file delete -force $congestion_report
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# Setup is first repaired to a margin of 0.5 ns: on r9's partition views
# the framer's queue read lost 0.37 ns between the global route's estimate
# and extraction, which the shared repair's 0.15 ns did not cover.
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -max_passes 20
file delete -force $congestion_report
repair_global_route [concat [get_ports scan_en] [get_pins u_pad_ring?u_pad_scan_en/p2c]] -allow_congestion 0
report_stage route_global
report_loaded_corner_slack route_global
# Overflow counts the congestion report's entries, since the last global
# route allows congestion. The router writes the report only when
# congestion is left, so a report from an earlier run goes before each
# route and a missing one counts none.
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
set metrics [open $build/reports/route_global.metrics a]
puts $metrics "overflow $overflow"
close $metrics
if {$overflow > 0} {
  error "global route left $overflow congested gcells, so detailed routing does not start"
}

# ANTENNAS
# The diodes are sized for a ratio 20% under the limit, since detailed
# routing puts wires on other layers than the global route assumed.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
global_connect
check_placement

# FILLER CELLS
# Fill goes in ahead of detailed routing, which then routes around it. No
# decap cells are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
# A run that has not converged by iteration 10 is stopped there, and the
# markers that remain are counted.
set route_arguments [list -output_drc $build/reports/route.drc.rpt -droute_end_iter 10 -verbose 1]
detailed_route {*}$route_arguments

# Up to three more rounds repair the antennas that detailed routing left.
# One round left two nets at ratios of 266 and 247 against 200 in r11's
# sign-off. The filler cells make room for the diodes first and close the
# rows again after.
set antenna_rounds 0
while {[check_antennas -report_file $build/reports/route.antenna.rpt] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route {*}$route_arguments
  incr antenna_rounds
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
puts $metrics "antenna_rounds $antenna_rounds"
close $metrics
