source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/rx_dsp/skew.tcl

read_corners {slow fast}
load_stage place_detail
set_corner_rc
set_routing_layers -signal $min_layer-$max_layer

# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocks them apart
# from the registers that feed and sample them. Their clock pins leave the
# net here and join the nearest register leaf once the tree stands.
# The BIST clock pins, on the same net, leave with them: left on, they gave
# the tree a macro branch of its own, and the register branch six delay
# buffers to match it (r9's first clock tree).
set sram_clocks [concat [detach_macro_clocks $sram_masters A_CLK] [detach_macro_clocks $sram_masters A_BIST_CLK]]

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 7 registers and leave a place for an SRAM clock pin. Buffers every
# 100 um gave the deepest branches 13 levels and 3.3 ns of insertion delay,
# which the top must match in its own tree and which costs the top's root
# gate its enable margin; every 200 um halves the distance buffers.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets
attach_macro_clocks $sram_clocks 8 sg13g2_buf_8

# ROOT AND FANOUT
# The clock pin's net reached the root buffers 1 mm away, 545 ps of slew at
# the slow corner (run r8); a strong buffer now stands at the pin. A tree
# buffer over Liberty's fanout limit hands its loads to new buffers.
buffer_clock_pin clk sg13g2_buf_16
split_clock_fanout 8 sg13g2_buf_16
global_connect

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# USEFUL SKEW
# Every register that misses the setup margin at its D while its Q has over
# 2 ns to spare is clocked later, through three buffers below its leaf. The
# LMS multiply into part_high (5.96 ns of logic at zero wire load) and the
# coefficient write data, which crosses the macro stack, then borrow from
# the next stage, which had 4 to 6 ns left on r12's clock tree. On r12's
# placement this took the global route from -0.960 to -0.851 ns and its TNS
# from -60.3 to -22.9 ns, with hold at -0.016 ns for the ECO's hold repair.
# Port registers keep their clock, since the port budgets count from the
# registers' mean arrival.
delay_register_clocks [late_registers 0.3 2.0] 3 sg13g2_buf_2 useful_skew
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# scan_en is left free while repairing, so that the shift paths between
# neighbouring flops get their hold buffers too; the SDC holds it again for
# the figures. Hold is repaired with 0.05 ns to spare, since 0.03 ns has
# left nothing at sign-off. Setup is repaired with 0.3 ns to spare, about
# what the route cost beyond the estimates with sign-off's capacitance.
unset_case_analysis [get_ports scan_en]
set_repair_slew
repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 20
global_connect
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
global_connect
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
save_stage cts
report_stage cts
report_corner_slack cts
