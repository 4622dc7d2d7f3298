source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/rx_dsp/skew.tcl
source flow/rx_dsp/trunk.tcl
source /opt/signoff/sdc.tcl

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

# CLOCK ROOT
# The clock pin's net reached the root buffers 1 mm away, 545 ps of slew at
# the slow corner (run r8); a strong buffer now stands at the pin.
buffer_clock_pin clk sg13g2_buf_16

# BAND TAPS AND TRUNKS
# Trees that the builder spread over the whole core put leaves on both sides
# of a macro pair under one buffer, and the router took those nets round the
# pair's end: 1.2 to 1.7 mm of wire and 477 ps of slew at the slow corner
# (r16). The root's net and each clock gate's net, behind a buf_8 at the
# gate (a buf_16 there saw 144 ps at its input at the slow corner), now get
# a tap in every band that they serve, reached by repeaters every 200 um
# along the bands and the channels beside the stack. Clock gates hang on
# taps of their own, so that the register taps can be delayed alone.
set block [ord::get_db_block]
set rows [macro_rows $macro_halo]
set bands [clock_bands $rows]
set clock_nets [list [$block findNet clk_root]]
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set gate_output [$inst findITerm GCLK]
    set name [string map {. _ / _} [$inst getName]]
    buffer_clock_source [$gate_output getNet] [$gate_output getBBox] $name sg13g2_buf_8
    lappend clock_nets [$block findNet ${name}_root]
    dict set gate_of ${name}_root $inst
  }
}
set taps {}
set gates {}
set repeaters 0
foreach net $clock_nets {
  set net_taps [band_taps $net $rows $bands sg13g2_buf_16]
  incr repeaters [build_trunk $net $net_taps $rows $bands 200 sg13g2_buf_16 30]
  lappend taps {*}$net_taps
  if {[dict exists $gate_of [$net getName]]} {
    set names {}
    foreach tap $net_taps {
      lassign $tap inst tap_net kind band
      if {$kind eq "register"} {
        lappend names [$inst getName]
      }
    }
    lappend gates [list [[dict get $gate_of [$net getName]] findITerm CLK] $names]
  }
}
set tree_nets {}
foreach tap $taps {
  lassign $tap inst tap_net kind band
  if {$kind eq "register"} {
    lappend tree_nets [$tap_net getName]
  }
}
puts "Clock trunks: [llength $taps] taps, $repeaters repeaters, [llength $tree_nets] band trees"
global_connect

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 7 registers and leave a place for an SRAM clock pin. Buffers every
# 100 um gave the deepest branches 13 levels and 3.3 ns of insertion delay,
# which the top must match in its own tree and which costs the top's root
# gate its enable margin; every 200 um halves the distance buffers.
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -sink_clustering_enable \
  -sink_clustering_size 7 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -repair_clock_nets
attach_macro_clocks $sram_clocks 8 sg13g2_buf_8

# FANOUT
# A tree buffer over Liberty's fanout limit hands its loads to new buffers.
split_clock_fanout 8 sg13g2_buf_16
global_connect

# TREE LEGALIZATION
# The builder put the top's register tree root over the partition (r16),
# and legalization then took it 800 um away. The tree is legalized before
# its reach is measured.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# REACH
# The builder's last branch buffers drove leaf buffers up to 600 um away in
# a star, 340 ps of slew at the slow corner on the first banded tree. Loads
# more than 200 um from their driver are grouped and reached through a
# buf_8 every 200 um, which held the first banded tree to 132 ps on the
# placement estimate. The trunks keep their own pitch.
set reach_nets {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![regexp {^clock_trunk_|_root_buffer$} [[$driver getInst] getName]]} {
    lappend reach_nets $net
  }
}
set reach_buffers [repair_clock_reach $reach_nets 200 200 80 8 sg13g2_buf_8 clock_reach [clock_obstacles] [expr {$macro_halo + 4.0}]]
puts "Clock reach: $reach_buffers buffers"
global_connect

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TAP BALANCE
# The band trees are built one at a time, so each clock gate and then each
# register tap is delayed until its registers' mean arrival is within half
# a buffer of the latest tap's. The stacked delay buffers are legalized and
# the balance is set again from where they landed.
set ::tap_delay_limit 24
set balance [balance_taps clk_core $taps $gates sg13g2_buf_2 $::tap_delay_limit]
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
set balance [balance_taps clk_core $taps $gates sg13g2_buf_2 $::tap_delay_limit $balance]
global_connect
detailed_placement
set_placement_padding -global -left 0 -right 0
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
# There is no mirroring pass: optimize_mirroring changes from run to run on
# the same input (the top's clock tree stage, r16).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

# TIMING
estimate_parasitics -placement
save_stage cts
report_stage cts
report_corner_slack cts
