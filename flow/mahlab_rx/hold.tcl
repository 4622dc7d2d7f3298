source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

# The fast corner alone, for the reason given in the clock tree stage
read_corners {fast}
set ::clock_tree_built 1
load_stage cts
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement
report_worst_slack -min

# HOLD REPAIR
# The partition's inputs missed hold by up to 0.2 ns at the fast corner once
# routed, against its views, so the margin here is 0.2 ns. Routing also
# takes about 0.3 ns more from paths into the partition, since the top's
# registers are clocked earlier on routed wires than on estimates while the
# partition's pin hardly moves (dsp_rst_n to rst_n fell from 0.28 to
# -0.04 ns in r6). Its clock pin gets 0.3 ns of extra hold uncertainty for
# this repair only; the SDC read below clears it.
unset_case_analysis [concat [get_ports scan_en] [get_pins u_pad_ring?u_pad_scan_en/p2c]]
set_clock_uncertainty -hold 0.35 [get_pins u_rx_dsp/clk]
repair_timing -hold -hold_margin 0.2 -max_buffer_percent 15
global_connect
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

estimate_parasitics -placement
save_stage hold
report_stage hold
set metrics [open $build/reports/hold.metrics a]
puts $metrics "hold_wns_fast_ns [format %.3f [sta::worst_slack -min]]"
close $metrics
