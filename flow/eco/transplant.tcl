source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/scan.tcl
source $build/cones.tcl

set output $::env(ECO_OUTPUT)

# The transplant has no pass before it, so a marker report left in a build
# folder by an earlier run would only send its nets to the router again.
file delete -force $build/reports/$output.drc.rpt

# RELEASED DATABASE
# The routed partition of the release with its extracted parasitics. Its
# metal fill goes, since the router would take it for wiring; the finishing
# stage fills again.
read_corners {slow typ fast}
set ::clock_tree_built 1
read_db $::env(RELEASED_DB)
read_sdc $::env(SDC_FILE)
avoid_cells
set_corner_rc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
read_corner_spefs $::env(RELEASED_SPEF)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "Metal fill shapes removed: [llength $fills]"
start_eco $max_layer

# The incremental global router crashed at its end on this change (signal
# 11 in updateDirtyRoutes, with the isolation buffers in), so its session is
# closed before the edits, and every net is routed globally again once they
# are made; the detailed wires of untouched nets stay.
global_route -end_incremental

# NET MAP
# Each net of the patched netlist gets a net of the database: a released net
# with the same function, a boundary cell's or port's net, or a new one,
# named as in the patched netlist where that name is free.
proc released_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no released cell $name"
  }
  return $inst
}

# A name that holds a slash, is a synthesis number or is taken by a net,
# cell or port gets a prefix instead: parasitics name nets and cells in one
# space, and a net called like a released cell loses its parasitics on
# reading (STA-1652 on u_dsp_regs/_1276_ in the first trial). A net named
# like a port is that port in the netlist: the new reg_irq net shorted the
# port buffer's output to its input.
proc name_taken {name} {
  set block [ord::get_db_block]
  return [expr {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL" || [$block findBTerm $name] ne "NULL"}]
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0 || [regexp {^_\d+_$} $name] || [name_taken $name]} {
    set base eco_net_[string map {/ _} $name]
    set name $base
    set copy 1
    while {[name_taken $name]} {
      set name ${base}_[incr copy]
    }
  }
  incr ::eco_new_nets
  return [odb::dbNet_create $block $name]
}

# An input port's cells hang behind its buffer.
proc port_inner_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [string match *_port_buffer [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

set eco_new_nets 0
set net_map [dict create]
foreach item $eco_reused {
  lassign $item patched released
  set net [$block findNet $released]
  if {$net eq "NULL"} {
    error "no released net $released"
  }
  dict set net_map $patched $net
}
foreach item $eco_boundary {
  lassign $item patched kind inst pin
  if {$kind eq "port"} {
    dict set net_map $patched [port_inner_net $pin]
  } else {
    set iterm [[released_inst $inst] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net $patched]
    }
    dict set net_map $patched [$iterm getNet]
  }
}

proc mapped_net {patched} {
  global net_map
  if {![dict exists $net_map $patched]} {
    dict set net_map $patched [new_net $patched]
  }
  return [dict get $net_map $patched]
}

# NEW CELLS
# The registers take the scan twin of their flop, as scan insertion gave
# every released one. Their clock, reset and scan enable come once they are
# placed, from the nearest released register on the same clock.
set new_insts {}
set register_peers [dict create]
foreach item $eco_registers {
  lassign $item name master pins peers
  set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin net} $pins {
    if {$pin in {D Q}} {
      [$inst findITerm $pin] connect [mapped_net $net]
    }
  }
  dict set register_peers $name $peers
  lappend new_insts $inst
}

set cell_count 0
foreach item $eco_cells {
  lassign $item name master pins
  set inst_name eco_[string map {/ _} $name]
  if {[name_taken $inst_name]} {
    error "cell name $inst_name is taken"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [mapped_net $net]
  }
  lappend new_insts $inst
  incr cell_count
}

# ISOLATION BUFFERS
# Each released net that the new cells read keeps its released loads and
# gains one buffer, which drives the new loads from beside the net's driver.
# The repair passes then size and buffer only new cells and nets, and no
# released cell or net changes.
proc net_driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set isolated {}
set isolation_count 0
foreach item [concat $eco_reused $eco_boundary] {
  set net [dict get $net_map [lindex $item 0]]
  if {[$net getSigType] ne "SIGNAL"} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} continue
  set master [expr {[llength $new_loads] > 4 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
  set buffer [odb::dbInst_create $block [$db findMaster $master] eco_isolate_$isolation_count]
  set driven [new_net eco_net_isolate_$isolation_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $driven
  }
  $buffer setLocation {*}[net_driver_location $net]
  $buffer setPlacementStatus PLACED
  lappend isolated $buffer
  incr isolation_count
}
puts "Isolation buffers: $isolation_count"

# CHANGED ENDPOINTS
# A released register's D or an output port's buffer takes the new cone, and
# the net that it leaves is swept below.
set left_nets {}
foreach item $eco_endpoints {
  lassign $item kind inst pin patched
  if {$kind eq "cell"} {
    set iterm [[released_inst $inst] findITerm $pin]
  } else {
    set driver [[[$block findBTerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "output port $pin has no buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  lappend left_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [mapped_net $patched]
}

# DEAD CELLS
# A net left with no load loses its driver, and so on back through the old
# cone. Antenna diodes count as no load.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set removed {}
set stack $left_nets
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      lappend removed [$load getName]
      odb::dbInst_destroy $load
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ECO cells: [llength $eco_registers] registers and $cell_count gates added, [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the mean of the placed cells that it connects to,
# then moves to the mean of its neighbours for a few rounds, and the
# legaliser puts it in the nearest free sites with every released cell
# locked.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Isolation buffers stay beside their released drivers.
set anchor_points {}
foreach inst $new_insts {
  lappend anchor_points {*}[placed_neighbours $inst]
}
lassign [mean_point $anchor_points] centre_x centre_y
foreach inst $new_insts {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set points [placed_neighbours $inst]
    if {[llength $points] > 0} {
      $inst setLocation {*}[mean_point $points]
    }
  }
}

# REGISTER CLOCKS
# A new register joins the clock leaf of the nearest released register on
# its clock and reset whose leaf has room under the fanout limit of 8, and
# so in turn the nearest reset and scan enable nets with room: released
# nets are held in repair, and the first trial's new registers put up to
# 13 loads on reset tree nets.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc nearest_net_with_room {inst peers pin} {
  set best {}
  set best_distance {}
  foreach peer $peers {
    set net [[$peer findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set gap [distance $inst $peer]
    if {$best eq {} || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq {}} {
    error "no $pin net with room for [$inst getName]"
  }
  return $best
}

# The reset and scan enable trees end in nets of exactly 8 loads near the
# register unit. Where no net within 300 um has room, a new buffer like the
# nearest net's driver branches from the first net up that tree with room,
# and takes up to 8 new registers.
set branches [dict create]
set branch_count 0
proc branch_net {inst peers pin} {
  global branches branch_count
  set block [ord::get_db_block]
  set nearest {}
  foreach peer $peers {
    if {$nearest eq {} || [distance $inst $peer] < [distance $inst $nearest]} {
      set nearest $peer
    }
  }
  set driver [[[$nearest findITerm $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "no buffer drives [$nearest getName]/$pin"
  }
  set master [[$driver getInst] getMaster]
  while {1} {
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[dict exists $branches [$parent getName]]} {
      set net [dict get $branches [$parent getName]]
      if {[load_count $net] < 8} {
        return $net
      }
    }
    if {[load_count $parent] < 8} break
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "no room up the tree of [$nearest getName]/$pin for [$inst getName]"
    }
  }
  set buffer [odb::dbInst_create $block $master eco_branch_$branch_count]
  set net [new_net eco_net_branch_$branch_count]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr branch_count
  dict set branches [$parent getName] $net
  return $net
}

foreach item $eco_registers {
  set inst [$block findInst [lindex $item 0]]
  set peers {}
  foreach peer [dict get $register_peers [lindex $item 0]] {
    lappend peers [released_inst $peer]
  }
  [$inst findITerm CLK] connect [nearest_net_with_room $inst $peers CLK]
  foreach pin {RESET_B SCE} {
    set net {}
    if {![catch {nearest_net_with_room $inst $peers $pin} found]} {
      set driver [$found getFirstOutput]
      lassign [$inst getLocation] x y
      lassign [$driver getAvgXY] ok driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) < [ord::microns_to_dbu 300]} {
        set net $found
      }
    }
    if {$net eq {}} {
      set net [branch_net $inst $peers $pin]
    }
    [$inst findITerm $pin] connect $net
  }
}
puts "Reset and scan enable branches: $branch_count"

legalize_eco

# SCAN
# The new registers of each clock join the chain at the released register
# nearest to them on that clock, in nearest-neighbour order, ahead of that
# register's successor in the chain.
proc chain_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    if {($pin eq "SCD" && $load ne $inst) || ($pin eq "D" && [string match sg13g2_dllrq* [[$load getMaster] getName]])} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  error "no chain successor for [$inst getName]"
}

set groups [dict create]
foreach item $eco_registers {
  set inst [$block findInst [lindex $item 0]]
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set stitched 0
foreach clock [lsort [dict keys $groups]] {
  set members [dict get $groups $clock]
  set clock_net [$block findNet $clock]
  # A register whose chain successor hangs behind a hold buffer is passed
  # over, so that the buffer stays where the release put it.
  set head {}
  set head_distance {}
  foreach iterm [$clock_net getITerms] {
    set peer [$iterm getInst]
    if {$peer in $members || ![string match sg13g2_sdf* [[$peer getMaster] getName]]} continue
    if {[catch {chain_successor $peer}]} continue
    set gap [distance $peer [lindex $members 0]]
    if {$head eq {} || $gap < $head_distance} {
      set head $peer
      set head_distance $gap
    }
  }
  if {$head eq {}} {
    error "no released scan register on $clock with a direct chain successor"
  }
  set successor [chain_successor $head]
  set ordered {}
  set current $head
  while {[llength $members] > 0} {
    set next [lindex $members 0]
    foreach member $members {
      if {[distance $current $member] < [distance $current $next]} {
        set next $member
      }
    }
    lappend ordered $next
    set members [lsearch -all -inline -not -exact $members $next]
    set current $next
  }
  set net [[$head findITerm Q] getNet]
  foreach inst $ordered {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $successor disconnect
  $successor connect $net
  incr stitched [llength $ordered]
  puts "Scan: [llength $ordered] registers on $clock after [$head getName]"
}

# The placed netlist, for an equivalence check ahead of routing
write_db $build/$output.placed.odb

# ROUTING
# A fresh incremental session, with nothing left to mark, lets route_eco
# close it as it closes its own.
lassign [reroute_eco $build/reports/$output.drc.rpt] changed rerouted
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]
save_stage $output

# FIGURES
report_stage $output 0
set report [open $build/reports/$output.removed.txt w]
puts $report [join [lsort $removed] \n]
close $report
set metrics [open $build/reports/$output.metrics a]
puts $metrics "registers_added [llength $eco_registers]"
puts $metrics "gates_added $cell_count"
puts $metrics "isolation_buffers $isolation_count"
puts $metrics "tree_branches $branch_count"
puts $metrics "cells_removed [llength $removed]"
puts $metrics "nets_created $eco_new_nets"
puts $metrics "scan_registers_stitched $stitched"
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc [count_markers $build/reports/$output.drc.rpt]"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
