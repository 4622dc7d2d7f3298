source flow/mahlab_rx/setup.tcl

read_libraries slow
load_stage place_global
set_corner_rc
set_routing_layers -signal $min_layer-$max_layer

# HAND-OVER LATCHES
# Each chain's lockup latch into the partition is moved from its last top
# flop to just below its scan_in pin on the partition's south edge, and the
# tie repair below puts its RESET_B tie beside it. Left at the flop, its weak
# output drove up to 1.5 mm of wire in the half period from the latch's
# opening to the partition's clock edge.
set block [ord::get_db_block]
set partition [$block findInst u_rx_dsp]
set pin_offset [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
foreach latch [$block getInsts] {
  if {![regexp {^scan_(\d+)_handover$} [$latch getName] -> chain]} continue
  lassign [[$partition findITerm "scan_in\[$chain\]"] getAvgXY] found pin_x pin_y
  $latch setLocation $pin_x [expr {$pin_y - $pin_offset}]
}

# BIST RESULT REGISTERS
# bist_done and bist_fail are bounded to one core period, of which their
# pads take 4.5 ns into the board's 10 pF. Their registers sat with the
# chip registers on the north side, 1.6 mm from the south pads, and missed
# by 0.03 ns once extracted, so each moves to the core edge beside its pad
# with the buffers that placement put between them.
#
# The gates of each register's next state, two levels deep, move with it,
# since its own output feeds them. Left with the chip registers, the loop
# crossed the core twice and missed setup by 0.68 ns (r9's partition under
# the top of 4021e20).
proc move_driver_chain {iterm x y} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  set driver [[$net getFirstOutput] getInst]
  while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    $driver setLocation $x $y
    set net [[$driver findITerm A] getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      return NULL
    }
    set driver [[$net getFirstOutput] getInst]
  }
  return $driver
}

set core [$block getCoreArea]
foreach pad {u_pad_bist_done u_pad_bist_fail} {
  set pad_input [[$block findInst u_pad_ring/$pad] findITerm c2p]
  lassign [$pad_input getAvgXY] found pad_x pad_y
  set x [expr {min(max($pad_x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($pad_y, [$core yMin]), [$core yMax])}]
  set register [move_driver_chain $pad_input $x $y]
  if {$register eq "NULL" || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
    error "$pad is not driven by a register"
  }
  $register setLocation $x $y

  set inputs [list [$register findITerm D]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach input $inputs {
      set gate [move_driver_chain $input $x $y]
      if {$gate eq "NULL" || [[$gate getMaster] getType] ne "CORE"
          || [string match sg13g2_*df* [[$gate getMaster] getName]]} continue
      $gate setLocation $x $y
      puts "[$register getName]: next-state gate [$gate getName] moved beside the register"
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next $iterm
        }
      }
    }
    set inputs $next
  }
}

# ELECTRICAL REPAIR
# Every flop has a reset pin, so a flop without a reset ties it high; each
# such pin gets a tie cell of its own beside it.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design
global_connect

# TEST PADS AND LONG WIRES
# The func SDC holds scan_en and test_mode at 0 at the ports and at their
# pads' outputs, so repair_design skips both nets and every scan data gate
# that test_mode closes. In r6 the test_mode pad alone drove 29 pins across
# the core at 3.5 ns of slew. The holds are lifted while repair_design builds
# the trees, and the SDC is read again after.
#
# Nets are also split every 500 um. Wire estimates gave the nets that cross
# the core under half the load that extraction found (300 against 760 fF on
# a bist_fail_q branch), so they passed every repair and failed at sign-off.
unset_case_analysis [test_pads]
repair_design -max_wire_length 500
read_sdc $::env(SDC_FILE)
global_connect

# SETUP REPAIR
# Only each failing endpoint's worst path is repaired here, which keeps the
# stage to minutes; the clock tree stage repairs the rest.
propagate_generated_clocks $forwarded_clocks
repair_timing -setup -repair_tns 0 -max_passes 5
global_connect

# LEGAL PLACEMENT
# The top keeps its mirroring pass here, unlike the clock tree stages:
# rebuilds of r16's top placed it alike, and without it the BIST stage's
# trial route overflowed in the ring east of the partition (r17's first top,
# 90 to 195 gcells).
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
propagate_generated_clocks $forwarded_clocks
save_stage place_detail
report_stage place_detail

# CONGESTION
# A trial global route shows whether the channels hold the wiring; its
# guides stay out of the saved database.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3-$max_layer 0.15
route_congestion place_detail
