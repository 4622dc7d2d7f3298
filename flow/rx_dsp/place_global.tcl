source flow/rx_dsp/setup.tcl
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

# SRAM READ REGISTERS
# Each read register stands at its macro's output pin, with the pin as its
# only load: placed freely, the output pins drove up to 73 fF of wire
# against a 64 fF limit, and seven read paths missed setup (run r8).
# Each then drives its loads, 0.25 pF of wire across the bands to the FFE,
# the registers and the BIST, through a strong buffer: on its own it took
# 2.5 ns there (r9's second global route).
place_output_registers $sram_masters A_DOUT [expr {$pin_side_halo + 1.0}] sg13g2_buf_16

# SCAN CHAINS
# Stitched once the flops have places, so that each chain runs through its
# neighbours. The lockup latches and their ties sit on a flop and are made
# legal with the rest at detailed placement.
stitch_partition_chains 8 40.0
global_connect

estimate_parasitics -placement
save_stage place_global
report_stage place_global
