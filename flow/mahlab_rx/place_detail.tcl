source flow/mahlab_rx/setup.tcl

read_libraries slow
load_stage place_global
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design

# LEGAL PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
save_stage place_detail
report_stage place_detail
