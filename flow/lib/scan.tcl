# Replace flops by scan flops, keeping out the flops that are dont_touch,
# and drive the new pins: SCE from the scan enable net, SCD from the flop's
# own Q. The Q loop holds each flop in shift until the chains are stitched,
# and loads Q as a chain neighbour would, without adding tie cells.
proc insert_scan_flops {enable_net} {
  scan_replace

  set block [ord::get_db_block]
  set enable [$block findNet $enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_sdf* [$master getName]]} continue
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    if {[$sce getNet] eq "NULL"} {
      $sce connect $enable
    }
    if {[$scd getNet] eq "NULL"} {
      $scd connect [$q getNet]
    }
    incr count
  }
  puts "Scan flops: $count"
}

# CHAIN STITCHING
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
}

proc inst_y {inst} {
  return [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
}

# Split a list into count runs whose lengths differ by one at most.
proc split_even {items count} {
  set runs {}
  set total [llength $items]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    lappend runs [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Order flops in bands of band_height, west to east in one band and east to
# west in the next, from south to north, or north to south with -down.
proc band_order {flops band_height {direction up}} {
  set keyed {}
  foreach inst $flops {
    set band [expr {int(floor([inst_y $inst] / $band_height))}]
    set x [inst_x $inst]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    if {$direction eq "down"} {
      set band [expr {-$band}]
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Partition chains: flops grouped by clock net, so that a chain changes
# clock, and needs a lockup latch, only where one group ends. Each group is
# ordered in bands across the whole core, and the list is cut into count
# chains of equal length.
proc partition_chain_order {flops count band_height} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  foreach clock [lsort [dict keys $groups]] {
    lappend ordered {*}[band_order [dict get $groups $clock] $band_height]
  }
  return [split_even $ordered $count]
}

# Lockup latch: transparent while its clock is low, so that data launched on
# one clock's rising edge holds for half a period at a later-clocked flop.
# RESET_B is tied high by a cell of its own.
proc add_lockup {name data_net clock_net near} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_b]
  set out_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm Q] connect $out_net
  lassign [$near getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $out_net
}

# Stitch one segment from head_net: each flop's SCD takes the net before it,
# and a lockup latch stands wherever the clock net changes. Returns the net
# that leaves the last flop and the count of lockup latches.
proc stitch_segment {flops head_net name} {
  set net $head_net
  set clock ""
  set latches 0
  foreach inst $flops {
    set flop_clock [[$inst findITerm CLK] getNet]
    if {$clock ne "" && $flop_clock ne $clock} {
      set net [add_lockup ${name}_lockup_$latches $net $clock $previous]
      incr latches
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
    set clock $flop_clock
    set previous $inst
  }
  return [list $net $clock $previous $latches]
}

# Partition: scan_in[i] through chain i to scan_out[i]. The output ports
# leave the shared tie net that held them low.
proc stitch_partition_chains {count band_height} {
  set block [ord::get_db_block]
  set chains [partition_chain_order [scan_flops] $count $band_height]
  for {set i 0} {$i < $count} {incr i} {
    set port_in [$block findBTerm "scan_in\[$i\]"]
    set head [$port_in getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block scan_in_$i]
      $port_in connect $head
    }
    lassign [stitch_segment [lindex $chains $i] $head scan_$i] tail clock last latches
    set port_out [$block findBTerm "scan_out\[$i\]"]
    $port_out disconnect
    $port_out connect $tail
    puts [format "Chain %d: %d flops, %d lockup latches, ends on %s" $i [llength [lindex $chains $i]] $latches [$last getName]]
  }
}

# Top: each chain's segment sits between the test mux that feeds the
# partition's scan_in[i] and the partition pin, and a lockup latch on the
# last flop's clock hands it over. Flops are grouped by clock net and, within
# a group, ordered by angle around the core's centre.
proc stitch_top_chains {partition count} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set groups [dict create]
  foreach inst [scan_flops] {
    set angle [expr {atan2([inst_y $inst] - $centre_y, [inst_x $inst] - $centre_x)}]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $angle $inst]
  }
  set by_size {}
  dict for {clock members} $groups {
    lappend by_size [list [llength $members] $clock]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $by_size]] {
    foreach member [lsort -real -index 0 [dict get $groups [lindex $item 1]]] {
      lappend ordered [lindex $member 1]
    }
  }
  set chains [split_even $ordered $count]
  for {set i 0} {$i < $count} {incr i} {
    set pin [$partition findITerm "scan_in\[$i\]"]
    set head [$pin getNet]
    $pin disconnect
    lassign [stitch_segment [lindex $chains $i] $head scan_$i] tail clock last latches
    set handover [add_lockup scan_${i}_handover $tail $clock $last]
    $pin connect $handover
    puts [format "Chain %d: %d flops, %d lockup latches, ends on %s" $i [llength [lindex $chains $i]] [expr {$latches + 1}] [$last getName]]
  }
}
