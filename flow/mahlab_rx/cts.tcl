source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

# With several corners loaded, OpenSTA gives the framer's divided clocks the
# slow corner's latency at the fast corner too, and hold repair then chases
# misses that do not exist. The tree and setup are built at the slow corner
# alone, and the fast corner's hold is repaired in a stage of its own.
read_corners {slow}
load_stage place_detail
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 registers.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets
global_connect

# PARTITION CLOCK PIN
# The root gate alone gave the partition's 0.24 pF clock pin 1.5 ns of slew,
# so a buffer drives the pin from just north of it.
set block [ord::get_db_block]
set clock_pin [[$block findInst u_rx_dsp] findITerm clk]
set gated_net [$clock_pin getNet]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] dsp_clock_buffer]
set buffered_net [odb::dbNet_create $block dsp_clock_buffered]
$buffered_net setSigType CLOCK
$clock_pin disconnect
[$pin_buffer findITerm A] connect $gated_net
[$pin_buffer findITerm X] connect $buffered_net
$clock_pin connect $buffered_net
lassign [$clock_pin getAvgXY] found pin_x pin_y
$pin_buffer setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]}]
$pin_buffer setPlacementStatus PLACED
global_connect

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# PARTITION BALANCE
# The tree builder gives the partition's clock pin no share of the
# partition's own insertion delay, so its registers run about 3 ns after the
# top's. Buffers go in series ahead of the top's register tree until the top's
# mean register arrival meets the partition's at the slow corner: the pin's
# arrival plus the mean of the view's clock tree paths.
source /opt/signoff/sdc.tcl

proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set values [regexp -all -inline $pattern $text]
  if {[llength $values] != 4} {
    error "$lib has no minimum and maximum clock tree path"
  }
  return [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}

proc partition_lead {insertion} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set top [dict get $means slow]
  set pin [dict get [::clock_arrival::at_vertex [lindex [[get_pins u_rx_dsp/clk] vertices] 0] rise] clk_core slow]
  return [expr {($pin - $top) * 1e9 + $insertion}]
}

set insertion [view_insertion [lindex $extra_libs 0]]
set tree_root [[[$block findNet core_clk_from_pad_regs] getFirstOutput] getInst]
lassign [$tree_root getLocation] root_x root_y
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set lead [partition_lead $insertion]
puts [format "Partition registers %.3f ns after the top's" $lead]
set delay_buffers 0
while {$lead > 0.05 && $delay_buffers < 80} {
  set root_input [$tree_root findITerm A]
  set source_net [$root_input getNet]
  set delay [odb::dbInst_create $block $delay_master clock_balance_$delay_buffers]
  set delayed_net [odb::dbNet_create $block clock_balance_${delay_buffers}_out]
  $delayed_net setSigType CLOCK
  $root_input disconnect
  [$delay findITerm A] connect $source_net
  [$delay findITerm X] connect $delayed_net
  $root_input connect $delayed_net
  $delay setLocation $root_x $root_y
  $delay setPlacementStatus PLACED
  incr delay_buffers
  estimate_parasitics -placement
  set lead [partition_lead $insertion]
}
global_connect
puts [format "Balance: %d buffers, partition registers %.3f ns after the top's" $delay_buffers $lead]
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# scan_en is left free while repairing, so that the shift paths get their
# hold buffers too. Hold is repaired with 0.05 ns to spare, since 0.03 ns
# has left nothing at sign-off.
unset_case_analysis [concat [get_ports scan_en] [get_pins u_pad_ring?u_pad_scan_en/p2c]]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 20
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
report_loaded_corner_slack cts
