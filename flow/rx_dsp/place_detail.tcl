source flow/rx_dsp/setup.tcl

read_libraries slow
load_stage place_global
set_corner_rc
set_routing_layers -signal $min_layer-$max_layer

# ELECTRICAL REPAIR
# Every flop has a reset pin, so a flop without a reset ties it high; each
# such pin gets a tie cell of its own beside it.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# RESET TREE
# The reset reaches every register through a tree of its own, built by
# place: generic repair gave it chains of the weakest buffers, eight deep,
# and recovery at the decoder missed by 0.13 ns (run r8).
build_fanout_tree rst_n {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} 8 reset_tree

# RESET LOGIC
# The clock gates' enables read rst_n through four logic cells, which the
# tree put at its leaves: 1.4 ns of tree against the port's 3 ns budget
# missed the gates' setup by up to 0.23 ns (r17). Loads other than reset
# pins leave the tree for a buffer of their own beside the pin, and the
# repairs below treat their net as data.
set block [ord::get_db_block]
set reset_logic {}
set nets [list [$block findNet rst_n]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] ne "RESET_B"} {
      lappend reset_logic $iterm
    }
  }
}
set reset_root [$block findInst reset_tree_root]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] reset_logic_root]
set output [odb::dbNet_create $block reset_logic_net]
[$buffer findITerm A] connect [$block findNet rst_n]
[$buffer findITerm X] connect $output
$buffer setLocation {*}[$reset_root getLocation]
$buffer setPlacementStatus PLACED
foreach iterm $reset_logic {
  $iterm disconnect
  $iterm connect $output
}
puts "Reset logic: [llength $reset_logic] loads on reset_logic_root"
global_connect

estimate_parasitics -placement
repair_design
global_connect

# SCAN ENABLE
# The func SDC holds scan_en at 0, which leaves all of its loads on the
# port's own net. The hold is lifted while repair_design builds its buffer
# tree, and the SDC is read again after.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)
global_connect

# SETUP REPAIR
# Only each failing endpoint's worst path is repaired here, which keeps the
# stage to minutes; the clock tree stage repairs the rest.
repair_timing -setup -repair_tns 0 -max_passes 5
global_connect

# LEGAL PLACEMENT
# There is no mirroring pass: optimize_mirroring changes from run to run on
# the same input (the top's clock tree stage, r16).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

# TIMING
estimate_parasitics -placement
save_stage place_detail
report_stage place_detail

# CONGESTION
# A trial global route shows whether the channels hold the wiring; its
# guides stay out of the saved database.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3-$max_layer 0.15
route_congestion place_detail
