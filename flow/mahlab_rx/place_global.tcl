source flow/mahlab_rx/setup.tcl
source flow/lib/scan.tcl

read_libraries slow
load_stage pdn
set_corner_rc

# ROUTING RESOURCES
set_routing_layers -signal $min_layer-$max_layer
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3-$max_layer 0.15

global_placement -density $place_density -timing_driven
global_connect

# SCAN CHAINS
# Each chain's top segment runs ahead of the partition's and hands over
# through a lockup latch at the partition's scan_in pin.
stitch_top_chains [[ord::get_db_block] findInst u_rx_dsp] 8
global_connect

estimate_parasitics -placement
propagate_generated_clocks $forwarded_clocks
save_stage place_global
report_stage place_global
