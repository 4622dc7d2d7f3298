# Split items {object x y} by the median of their wider spread until no
# group holds more than size.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Build a buffer tree for a net by location: each level groups at most
# fanout loads under one buffer at their centre, with masters from the leaf
# level up; the last master serves every level above. Returns the count.
proc build_fanout_tree {net_name masters fanout prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set items {}
  set removed 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
    if {$current ne $net} {
      set driver [$current getFirstOutput]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
      }
      set stale $current
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $stale
      incr removed
    }
  }
  puts "Buffers taken off $net_name: $removed"
  set level 0
  set count 0
  while {[llength $items] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set next {}
    foreach group [split_groups $items $fanout] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$count]
      set output [odb::dbNet_create $block ${prefix}_net_${level}_$count]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm X] connect $output
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set items $next
    incr level
  }

  # A port's net ends at a root buffer beside its pin.
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL" && [llength $items] > 1} {
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 3.78], ([$box yMin] + [$box yMax]) / 2))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters end]] ${prefix}_root]
    set output [odb::dbNet_create $block ${prefix}_net_root]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $items {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $output
    }
    [$buffer findITerm X] connect $output
    set items [list [list [$buffer findITerm A] $x $y]]
    incr count
  }
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  puts "Tree on $net_name: $count buffers in $level levels"
  return $count
}

# Move the register behind each macro output pin, with the cell between
# them, to the pin's edge beyond the keep-out; detailed placement then makes
# them legal. Each register then drives its loads through a buffer of the
# given master beside it. Returns the number of registers moved.
proc place_output_registers {masters pin_prefix clearance buffer_master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set moved 0
  set clearance [ord::microns_to_dbu $clearance]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
      if {![string match $pin_prefix* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set cells {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend cells [$load getInst]
        }
      }
      if {[llength $cells] != 1} continue
      set first [lindex $cells 0]
      if {![string match sg13g2_*df* [[$first getMaster] getName]]} {
        set output [$first getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
            lappend cells [$load getInst]
          }
        }
      }
      lassign [$iterm getAvgXY] found x y
      set y [expr {$north ? [$box yMax] + $clearance : [$box yMin] - $clearance}]
      foreach cell $cells {
        set height [[$cell getMaster] getHeight]
        set cell_y [expr {$north ? $y : $y - $height}]
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $cell_y
        if {![string match sg13g2_*df* [[$cell getMaster] getName]]} continue
        incr moved

        # Output buffer
        set q [$cell findITerm Q]
        set q_net [$q getNet]
        if {$q_net eq "NULL"} continue
        set name [string map {. _ / _ \\ {} [ _ ] _ $ _} [$cell getName]]_out
        set driver [odb::dbInst_create $block $buffer ${name}_buffer]
        set driven [odb::dbNet_create $block $name]
        foreach load [$q_net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $driven
          }
        }
        foreach port [$q_net getBTerms] {
          $port connect $driven
        }
        [$driver findITerm A] connect $q_net
        [$driver findITerm X] connect $driven
        $driver setLocation $x $cell_y
        $driver setPlacementStatus PLACED
      }
    }
  }
  puts "Output registers at macro pins: $moved"
  return $moved
}
