source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/clock_reach.tcl

# Read the Liberty of each corner into its own timing corner. A hardened
# block's view is listed at the slow corner (NAME_slow.lib), and every other
# corner reads NAME_CORNER.lib beside it.
proc read_corners {corners} {
  global with_pads extra_libs
  define_corners {*}$corners
  set ::timing_corners $corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $with_pads] {
      read_liberty -corner $corner $lib
    }
    foreach lib $extra_libs {
      if {![regsub {_slow\.lib$} $lib _$corner.lib view]} {
        error "$lib is not a slow-corner view"
      }
      read_liberty -corner $corner $view
    }
  }
}

# Take each macro's clock pin off its net and return {instance pin net}
# triples, so that the pins can join the register tree once it is built.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name has no net"
    }
    lappend detached [list [$inst getName] $pin_name [$net getName]]
    $pin disconnect
  }
  return $detached
}

# Leaf nets of a built tree: nets below the root that reach a register's
# clock pin, found through the tree's buffers only, so a gated branch is
# never chosen. Each entry is {net loads x y} with the driver's location.
proc tree_leaves {net} {
  set leaves {}
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[string match sg13g2_*df* $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $loads $x $y]
    }
  }
  return $leaves
}

# Hang each macro's detached clock pins on the nearest leaf of their old
# net's tree that still has room under the fanout limit, through a buffer of
# the macro's own beside its first pin: an SRAM's clock pin and its wire on a
# leaf net slowed the leaf's registers to 332 ps of clock slew (run r8).
proc attach_macro_clocks {detached max_fanout buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set pins [dict create]
  foreach item $detached {
    lassign $item inst_name pin_name net_name
    dict lappend pins [list $inst_name $net_name] $pin_name
  }
  dict for {key pin_names} $pins {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [$block findNet $net_name]] {
      lassign $leaf net loads leaf_x leaf_y
      if {$loads >= $max_fanout} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name with room for $inst_name"
    }
    set name [string map {. _ / _} $inst_name]_clock
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $output
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $output
    }
    puts [format "%s %s on %s through %s, %.1f um from its driver" $inst_name $pin_names [$best getName] \
      [$buffer getName] [ord::dbu_to_microns $best_distance]]
  }
}

# Split the loads of every tree buffer that drives more than max_fanout
# among new buffers of the given master, by location.
proc split_clock_fanout {max_fanout buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
    }
    if {[llength $items] <= $max_fanout} continue
    foreach group [split_groups $items $max_fanout] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set name [$inst getName]_split_$count
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $buffer setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      incr count
    }
    puts "[$inst getName]: [llength $items] loads split"
  }
  return $count
}

# A strong buffer beside a clock's source, a port or a pad's core pin, so
# that the source's own net is short and the tree starts with a clean edge.
proc buffer_clock_source {net box name buffer_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 3.78], ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_root_buffer]
  set output [odb::dbNet_create $block ${name}_root]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$name: root buffer [$buffer getName] beside the source"
}

proc buffer_clock_pin {port_name buffer_master} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  buffer_clock_source [$bterm getNet] [$bterm getBBox] $port_name $buffer_master
}

# Add setup at the slow corner and hold at the fast corner to a stage's figures.
proc report_corner_slack {name} {
  global build
  set metrics [open $build/reports/$name.metrics a]
  puts $metrics "setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $metrics "hold_wns_fast_ns [format %.3f [sta::worst_slack -min -corner fast]]"
  close $metrics
  report_clock_skew > $build/reports/$name.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$name.electrical.rpt
}

# Setup repair on routed wires can string dozens of rebuffer cells on one
# path, which legalization then spreads into nanoseconds of delay. Chains of
# at least min_length such cells are taken out again; returns their count.
proc remove_buffer_chains {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set current [[lindex $loads 0] getInst]
      if {![string match *rebuffer* [$current getName]]} break
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      foreach member $chain {
        lappend names [$member getName]
      }
    }
  }
  puts "Buffer chains: [llength $names] rebuffer cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Repair works to a slew of 1 ns at most, well inside Liberty's 2.5 ns at
# the slow corner: a read register at its SRAM drove 0.2 pF of wire to its
# loads at 1.3 ns of slew, within the limit and 1.2 ns slower than a
# buffered net (r9's first global route). The limit is the flow's own and
# stays out of the SDC.
proc set_repair_slew {} {
  set_max_transition 1.0 [current_design]
}

# Repair slew, setup and hold on the global route's parasitics, then route
# again. The scan enable is left free meanwhile, so that its tree and the
# shift paths are repaired too, and the SDC holds it again after.
# The incremental router stopped at its end with GRT-0228 (an edge usage of
# 65535, a count gone below zero), so every net is routed again instead.
# route_options go to that last global route.
proc repair_global_route {scan_enable {route_options {}} {padding 1}} {
  global build
  unset_case_analysis $scan_enable
  set_repair_slew
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 20
  if {[remove_buffer_chains 4] > 0} {
    repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 20 -skip_buffering
  }
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 15
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  global_connect
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  check_placement
  global_route -congestion_iterations 30 -verbose {*}$route_options \
    -congestion_report_file $build/reports/route_global.congestion.rpt
  estimate_parasitics -global_routing
}
