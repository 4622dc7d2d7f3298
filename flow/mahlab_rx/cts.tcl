source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

# With several corners loaded, OpenSTA gives the framer's divided clocks the
# slow corner's latency at the fast corner too, and hold repair then chases
# misses that do not exist. The tree and setup are built at the slow corner
# alone, and the fast corner's hold is repaired in a stage of its own.
read_corners {slow}
load_stage place_detail
set_corner_rc
set_routing_layers -signal $min_layer-$max_layer

# FRONT-END TEST CLOCK
# The front-end test clock mux stands beside its registers in the west, far
# from the core_clk pad, and the tree builder hung its core input on a
# branch: with repeaters on that long net the front-end registers ran 1.5 ns
# after the core's in shift. Its core input leaves the net here and joins
# the pad's root buffer once the tree stands. The SPI and framer muxes and
# the root gate stay on the pad's net, where the reach repair below gives
# the framer mux its repeaters.
set block [ord::get_db_block]
set mux_inputs {}
foreach mux {u_fe_clock_mux} {
  set pin [[$block findInst u_test_ctrl/$mux.u_cell] findITerm A1]
  lappend mux_inputs [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# RING TAPS
# The tree builder put the register tree's branch points at the centre of
# the ring's registers, over the partition, and legalization stacked them
# at the partition's east edge: on r17's views the trial route of the test
# mode stages overflowed there (1,002 gcells, 436 with the balance in delay
# cells). The registers on core_clk are split by the side of the ring that
# they lie on and then until no group spans more than 400 um, and each
# group hangs on a tap at its centre, so that the builder works inside one
# stretch of the ring at a time. One tap a side gave trees 1.6 mm long and
# the farthest side 4.7 ns of insertion. A register root beside the pad
# drives the taps, and the reach repair below gives them their repeaters
# round the partition.
source flow/rx_dsp/trunk.tcl

proc ring_side {box x y} {
  set distances [dict create \
    west [expr {[$box xMin] - $x}] east [expr {$x - [$box xMax]}] \
    south [expr {[$box yMin] - $y}] north [expr {$y - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $distances] 0]
}

proc split_span {items span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $span} {
    return [list $items]
  }
  set groups {}
  foreach half [split_groups $items [expr {([llength $items] + 1) / 2}]] {
    lappend groups {*}[split_span $half $span]
  }
  return $groups
}

# Each group of a net's register loads {iterm x y} on a tap of its own,
# driven from the source net. Returns {taps tap_net_names}. A tap is a
# buf_8: the delay cell that drove a buf_16 tap saw 162 ps at the slow
# corner (r18's first top), against the buf_16's 16 fF of input.
proc ring_taps {source_net loads prefix} {
  set block [ord::get_db_block]
  set partition_box [[$block findInst u_rx_dsp] getBBox]
  set sides [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend sides [ring_side $partition_box $x $y] $load
  }
  set taps {}
  set names {}
  dict for {side items} $sides {
    set index 0
    foreach group [split_span $items [ord::microns_to_dbu 400]] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name ${prefix}_${side}_$index
      set tap_net [clock_buffer sg13g2_buf_8 $name $x $y $source_net]
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $tap_net
      }
      lappend taps [list [$block findInst $name] $tap_net register $side]
      lappend names [$tap_net getName]
      puts [format "Ring tap %s: %d registers at %.0f %.0f um" $name [llength $group] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr index
    }
  }
  return [list $taps $names]
}

# Flip-flop clock pins on a net; latches stay on it.
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

set clock_source [$block findNet core_clk_from_pad]
set register_loads [register_loads $clock_source]
lassign [[$clock_source getFirstOutput] getAvgXY] found source_x source_y
set register_net [clock_buffer sg13g2_buf_16 core_clock_register_root $source_x $source_y $clock_source]
lassign [ring_taps $register_net $register_loads core_clock_tap] core_taps tree_nets

# The front-end tree gets taps too: in one tree along the west ring its
# registers ran 3.5 ns behind the mux, and in the test modes, on core_clk
# from the pad, 1.15 ns after the core's mean before any balance.
set front_end_net [$block findNet fe_clock]
lassign [ring_taps $front_end_net [register_loads $front_end_net] fe_clock_tap] front_end_taps names
lappend tree_nets {*}$names

# The other test clocks' nets get their trees as before.
foreach name {spi_clock u_spi_slave/_016_ framer_clock} {
  if {[$block findNet $name] eq "NULL"} {
    error "no clock net $name"
  }
  lappend tree_nets $name
}

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 registers. The tree builder moves the cell that drives a clock net
# to the centre of its sinks: it took the front-end test clock mux from
# beside the fe_clk pad to the middle of the die, over the partition, and
# legalization then to the south ring (r16 and r17), so that the front
# end's port registers, by the pads in the west, were clocked from the
# south. The test clock muxes and the root gate stay where placement put
# them.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {clock_(mux|gate)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend clock_cells $inst
  }
}
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
global_connect

# FANOUT
# A tree buffer over Liberty's fanout limit hands its loads to new buffers.
# In r23 the SPI tree's root buffer drove all 16 of its leaf buffers, whose
# inputs then saw up to 158 ps at the slow corner.
split_clock_fanout 8 sg13g2_buf_16
global_connect

# CLOCK INVERTERS
# Synthesis clocks the SPI's falling-edge flops through an inv_1 on SCLK,
# which then drove the root of their subtree. On top of the pad's slower
# falling edge that put MISO's register 1.29 ns after SCLK's mean port
# register arrival in r6, over the 1.2 ns allowed, so each such inverter is
# sized up.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_inv_1"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach load [$output getITerms] {
    if {[string match clkbuf_* [[$load getInst] getName]]} {
      $inst swapMaster $inverter_master
      puts "Clock inverter [$inst getName] sized to sg13g2_inv_4"
      break
    }
  }
}

foreach item $mux_inputs {
  lassign $item pin net_name
  $pin connect [$block findNet $net_name]
}

# TEST CLOCK MUX OUTPUTS
# A mux2_2 drove its tree's root and first repeaters at 155 ps of slew at
# the slow corner, so a buf_8 beside each test clock mux drives them.
foreach mux {u_fe_clock_mux u_spi_clock_mux u_framer_clock_mux} {
  set output [[$block findInst u_test_ctrl/$mux.u_cell] findITerm X]
  buffer_clock_source [$output getNet] [$output getBBox] $mux sg13g2_buf_8
}

# SPI FALLING-EDGE REGISTERS
# The SPI's falling-edge flops sit behind an inverter that the builder hung
# on a leaf of the SPI tree. With the pad's falling edge 0.57 ns slower
# than its rising one, u_spi_slave/spi_miso stood 1.223 ns after the SPI
# port registers' mean at the slow corner on r18's top, over the 1.2 ns
# allowed. The inverter takes the SPI clock from the mux's root buffer
# instead, ahead of the tree's levels; a leaf left without a load goes.
set inverter [[[$block findNet u_spi_slave/_016_] getFirstOutput] getInst]
set inverter_input [$inverter findITerm A]
set leaf_net [$inverter_input getNet]
$inverter_input disconnect
$inverter_input connect [$block findNet u_spi_clock_mux_root]
if {[llength [$leaf_net getITerms]] == 1} {
  odb::dbInst_destroy [[$leaf_net getFirstOutput] getInst]
  odb::dbNet_destroy $leaf_net
}
puts "SPI clock inverter [$inverter getName] on u_spi_clock_mux_root"

# CLOCK PADS
# A pad's core pin drove the first wires of its tree itself: 729 ps of slew
# at the slow corner at core_clk (run r8) and 760 ps at fe_clk (r16). A
# buf_16 now stands beside the core pin of every clock pad, behind a buf_4:
# behind the pad's own edge of about 190 ps at the slow corner, a buf_4 sees
# 141 ps at its input, a buf_8 146 ps and a buf_16 157 ps, and a buf_4 alone
# left the tree's first buffer at 158 ps. The core pin itself stays over the
# 150 ps clock-path limit at the slow corner whatever it drives: the pad's
# Liberty measures its falling edge from 10% to 90% of the swing, 0.17 ns
# with only a buf_4 input on it, where the cells' Liberty reads the same
# edge from 20% to 80% at the buf_4's input.
foreach pad {core_clk fe_clk spi_sclk} {
  set clock_pad_pin ""
  foreach inst [$block getInsts] {
    if {[regexp "(^|/)u_pad_$pad\$" [$inst getName]] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set clock_pad_pin [$inst findITerm p2c]
    }
  }
  if {$clock_pad_pin eq ""} {
    error "no pad for $pad"
  }
  buffer_clock_source [$clock_pad_pin getNet] [$clock_pad_pin getBBox] ${pad}_pad sg13g2_buf_16
  buffer_clock_source [$clock_pad_pin getNet] [$clock_pad_pin getBBox] ${pad}_pad_input sg13g2_buf_4
}
global_connect

# PARTITION CLOCK PIN
# The root gate alone gave the partition's 0.24 pF clock pin 1.5 ns of slew,
# so a buf_16 drives the pin from just north of it, and a buf_4 beside the
# gate drives the buf_16: from the gate itself its input saw 149 ps at the
# slow corner.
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
set gate_output [$gated_net getFirstOutput]
buffer_clock_source $gated_net [$gate_output getBBox] dsp_clock_gate sg13g2_buf_4
global_connect

# TREE LEGALIZATION
# The builder put the top's register tree root over the partition (r16),
# and legalization then took it 800 um away. The tree is legalized before
# its reach is measured.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# REACH
# The builder's branch buffers drove leaves up to 1 mm away, and the pads'
# and the test clock muxes' nets crossed the core (r16: 450 to 680 ps of
# slew at the slow corner on the front-end tree). Loads more than 200 um
# from their driver are grouped and reached through a buf_8 every 200 um,
# round the partition 15 um off its corners, in the middle of the ring of
# logic around it. Turning at its edge, the repeaters crowded the
# partition's pins and the trial route of the BIST stage overflowed east of
# it; at every 300 um a leaf buffer saw 151 ps on the placement estimate.
set reach_buffers [repair_clock_reach [clock_tree_nets] 200 200 80 8 sg13g2_buf_8 clock_reach [clock_obstacles] 15.0]
puts "Clock reach: $reach_buffers buffers"
global_connect

# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# RING TAP BALANCE
# The tap farthest round the ring from its root sets each tree's target,
# and the other taps take delay cells until their registers' mean is within
# half a cell of it: dlygate4sd1_1 on core_clk, whose near taps lack up to
# 2 ns, and buf_2 on the front end's, whose registers the test clock
# balance finds by a walk through buffers.
source /opt/signoff/sdc.tcl
balance_taps clk_core $core_taps {} sg13g2_dlygate4sd1_1 24
balance_taps clk_fe $front_end_taps {} sg13g2_buf_2 24
global_connect

# PARTITION BALANCE
# The tree builder gives the partition's clock pin no share of the
# partition's own insertion delay, so its registers run about 3 ns after the
# top's. Delay cells go in series ahead of the top's register tree until the
# top's mean register arrival meets the partition's at the slow corner: the
# pin's arrival plus the mean of the view's clock tree paths.
source flow/mahlab_rx/test_clocks.tcl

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
set tree_root [$block findInst core_clock_register_root]
set lead [partition_lead $insertion]
puts [format "Partition registers %.3f ns after the top's" $lead]
set delay_buffers 0
while {$lead > 0.05 && $delay_buffers < 80} {
  delay_clock_input $tree_root A clock_balance_$delay_buffers $lead
  estimate_parasitics -placement
  incr delay_buffers
  set lead [partition_lead $insertion]
}
global_connect
puts [format "Balance: %d buffers, partition registers %.3f ns after the top's" $delay_buffers $lead]

# FRONT-END BALANCE
# In the test modes the front-end registers run on core_clk, balanced against
# the core registers, and fe_data is timed at the pads against core_clk with
# no minimum input delay. Its paths into those registers therefore need
# delay of about the core tree's insertion to meet hold. In function the same
# paths met setup by only 0.03 ns against the fe_clk tree's 1.4 ns, and the
# route stage's setup repair took that delay out again (BIST hold -0.29 ns
# in r6). Delay cells go in series ahead of the fe_clk input of the front-end
# clock mux until the front-end registers' mean arrival in function meets
# the core registers' at the slow corner, which moves the capture window
# within the front end's 6 ns setup and 3 ns hold at the pins.
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

set fe_mux [$block findInst u_test_ctrl/u_fe_clock_mux.u_cell]
set fe_lag [expr {[mean_arrival clk_core] - [mean_arrival clk_fe]}]
puts [format "Front-end registers %.3f ns ahead of the core's" $fe_lag]
set fe_buffers 0
while {$fe_lag > 0.05 && $fe_buffers < 40} {
  delay_clock_input $fe_mux A0 fe_clock_balance_$fe_buffers $fe_lag
  estimate_parasitics -placement
  incr fe_buffers
  set fe_lag [expr {[mean_arrival clk_core] - [mean_arrival clk_fe]}]
}
global_connect
puts [format "Front-end balance: %d buffers, front-end registers %.3f ns ahead of the core's" $fe_buffers $fe_lag]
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

# ROOT GATE ENABLE
# The partition's root gate takes its clock from the pad's net, ahead of
# the balance that delays the top's registers to the partition's, so the
# registers that drive its enable launch about 4 ns after its clock edge.
# On r23's first top u_chip_regs/bist_busy_q, placed 1.6 mm south of the
# gate by its other loads, missed the gating check by 0.172 ns once routed.
# Each such register under the margin and more than 400 um from the gate,
# where the path is mostly wire that repair cannot shorten, takes its clock
# from a net further up its tree: the first whose arrival gains the
# shortfall and which has room under the fanout limit. Hold repair below
# and in the hold stage then covers its other paths, which launch earlier
# by as much.
set enable_margin 0.15
set enable_reach 400
set root_gate_enable [get_pins u_dsp_clock_gate.u_cell/GATE]
set enable_sources {}
foreach path_end [find_timing_paths -path_delay max -to $root_gate_enable -group_path_count 100 \
    -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max $enable_margin] {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[string match */Q [get_full_name $pin]]} {
      lappend enable_sources [list [file dirname [get_full_name $pin]] [expr {[$path_end slack] * 1e9}]]
      break
    }
  }
}

proc clock_arrival_at {pin_name} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $arrival clk_core slow] * 1e9}]
}

set earlier_enables 0
foreach source [lsort -unique -index 0 [lsort -real -decreasing -index 1 $enable_sources]] {
  lassign $source register slack
  set inst [$block findInst $register]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set gate [$block findInst u_dsp_clock_gate.u_cell]
  set distance [ord::dbu_to_microns [expr {abs([lindex [$inst getLocation] 0] - [lindex [$gate getLocation] 0])
    + abs([lindex [$inst getLocation] 1] - [lindex [$gate getLocation] 1])}]]
  if {$distance <= $enable_reach} continue
  set clock_pin [$inst findITerm CLK]
  set own [clock_arrival_at $register/CLK]
  set target [expr {$own - ($enable_margin - $slack)}]
  set net [$clock_pin getNet]
  set chosen ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] <= 8 && [clock_arrival_at [$buffer getName]/A] <= $target} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    puts [format "Root gate enable: %s at %.3f ns, no earlier net with room" $register $slack]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $chosen
  estimate_parasitics -placement
  sta::worst_slack -max
  puts [format "Root gate enable: %s at %.3f ns, clock from %s, %.3f ns earlier" $register $slack \
    [$chosen getName] [expr {$own - [clock_arrival_at $register/CLK]}]]
  incr earlier_enables
}
puts "Root gate enable registers clocked earlier: $earlier_enables"
report_worst_slack -max

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
global_connect
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# LEGAL PLACEMENT
# There is no mirroring pass. optimize_mirroring gave one clock buffer of the
# top another orientation from run to run on the same input (3,397 or 3,398
# cells mirrored, r16's clock tree stage and a rebuild of its inputs), and
# every stage after followed it.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

# TIMING
estimate_parasitics -placement
save_stage cts
report_stage cts
report_loaded_corner_slack cts
