proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      set output [[$load findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}

proc late_registers {setup_margin spare} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set start [get_property $end startpoint]
    lappend ends [list [get_full_name [get_property $end endpoint]] [$start is_top_level_port]]
  }
  set registers {}
  foreach item $ends {
    lassign $item name from_port
    if {$from_port || ![regexp {^(.*)/D$} $name -> inst]} continue
    set q [get_pins -quiet "$inst/Q"]
    if {$q eq {} || [get_property $q slack_max] < $spare} continue
    if {[drives_port [sta::sta_to_db_inst [get_cells $inst]]]} continue
    lappend registers $inst
  }
  return $registers
}

proc delay_register_clocks {registers stages buffer_master prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set groups [dict create]
  foreach name $registers {
    set clock [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    dict lappend groups [[$clock getNet] getName] $clock
  }
  set count 0
  dict for {net_name clocks} $groups {
    set x 0
    set y 0
    foreach clock $clocks {
      lassign [$clock getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $clocks]}]
    set y [expr {$y / [llength $clocks]}]
    set net [$block findNet $net_name]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master ${prefix}_${count}_$stage]
      set output [odb::dbNet_create $block ${prefix}_${count}_${stage}_clock]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    foreach clock $clocks {
      $clock disconnect
      $clock connect $net
    }
    incr count
  }
  puts "Useful skew ($prefix): [llength $registers] registers on $count leaves, $stages stages of $buffer_master each"
}
