source scripts/idle_power.common.tcl

set level $::env(LEVEL)
set work $::env(WORK)
file mkdir $work

# The core rails at the typical corner, where power is reported
set supply(VDD) 1.2
set supply(VSS) 0.0

set spef $checked_build/$level/${level}_typ.spef
foreach file [list $checked_build/$level/finish.odb $spef constraints/$level.func.sdc $::env(ACTIVITY)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# LIBRARIES AND DATABASE
set with_pads [expr {$level eq "mahlab_rx"}]
foreach lib [liberty_files typ $with_pads] {
  read_liberty $lib
}
if {$level eq "mahlab_rx"} {
  read_liberty $checked_build/rx_dsp/rx_dsp_typ.lib
}
read_db $checked_build/$level/finish.odb
read_spef $spef
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
remove_clocks
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ACTIVITY
# Full load, from the gate-level run's dump of the bench's load window
lassign [annotate_activity [read_activity_table $::env(ACTIVITY) $level]] annotated pins

# POWER
# Groups of design_power: total, sequential, combinational, clock, macro and
# pad, each as internal, switching, leakage and total.
set groups [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]

# The top draws the partition's power, as the partition's own run reports
# it, through the partition's supply pins. Pads' own current is left out.
if {$level eq "mahlab_rx"} {
  set partition_power ""
  set stream [open $::env(PARTITION_RESULT)]
  while {[gets $stream line] >= 0} {
    regexp {^rx_dsp power_mw ([0-9.eE+-]+) } $line -> partition_power
  }
  close $stream
  if {$partition_power eq ""} {
    error "no partition power in $::env(PARTITION_RESULT)"
  }
  set_pdnsim_inst_power -inst u_rx_dsp -power [expr {$partition_power / 1000.0}]
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
  }
  set level_power [expr {$cell_power + $partition_power / 1000.0}]
} else {
  set level_power [expr {$cell_power + [lindex $groups 19]}]
}

set result [open $::env(RESULT).new w]
puts $result [format "%s power_mw %.4f pins %d annotated %d" $level [expr {$level_power * 1000.0}] $pins $annotated]

# SOURCES
# The top is fed at its bond pads, the supply pins of its nets. The partition
# is fed where the top's TopMetal2 straps join its TopMetal1 supply pins, at
# the TopVia2 arrays that the top's database places over it.
proc partition_sources {net_name volts file} {
  global checked_build
  set top [odb::dbDatabase_create]
  odb::read_db $top $checked_build/mahlab_rx/finish.odb
  set top_block [[$top getChip] getBlock]
  set inst [$top_block findInst u_rx_dsp]
  if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
    error "the top has no u_rx_dsp placed R0"
  }
  lassign [$inst getLocation] x0 y0
  set box [$inst getBBox]
  set dbu [$top_block getDbUnitsPerMicron]

  set stream [open $file w]
  set count 0
  foreach swire [[$top_block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
        continue
      }
      set x [expr {(([$shape xMin] + [$shape xMax]) / 2.0 - $x0) / $dbu}]
      set y [expr {(([$shape yMin] + [$shape yMax]) / 2.0 - $y0) / $dbu}]
      set size [expr {min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($dbu)}]
      puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
      incr count
    }
  }
  close $stream
  odb::dbDatabase_destroy $top
  return $count
}

# CURRENT DENSITY LIMITS
# DCCURRENTDENSITY AVERAGE of the technology LEF: mA per um of width on a
# routing layer and, as the kit's process specification gives its via
# limits, mA per cut on a cut layer.
proc current_limits {lef} {
  set limits [dict create]
  set layer ""
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {DCCURRENTDENSITY} $line]} {
      if {![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value] || $layer eq ""} {
        error "$lef: unparsed line: $line"
      }
      dict set limits $layer $value
    }
  }
  close $stream
  return $limits
}

# Shapes of a supply net that carry the grid's current: the net's special
# wires and vias, and the pins of pads and macros, which the solver also
# models. The solver models the standard cells' own supply pins as well,
# which carry one cell's current and are kept apart. Shapes are kept by
# layer in 20 um bins.
set bin 20.0
proc add_shape {index layer x0 y0 x1 y1 {cuts 0}} {
  global shapes bin
  for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
    for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
      dict lappend shapes $index,$layer,$i,$j [list $x0 $y0 $x1 $y1 $cuts]
    }
  }
}

proc collect_shapes {net} {
  global shapes
  set shapes [dict create]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / double($dbu)}}]
      if {![$shape isVia]} {
        add_shape grid [[$shape getTechLayer] getName] {*}$box
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] x y
      set cuts 0
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          set cut_layer [$layer getName]
          incr cuts
        } else {
          add_shape grid [$layer getName] {*}[lmap value [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] {expr {$value / double($dbu)}}]
        }
      }
      add_shape grid $cut_layer {*}$box $cuts
    }
  }
  foreach iterm [$net getITerms] {
    set index [expr {[string match CORE* [[[$iterm getInst] getMaster] getType]] ? "cell" : "grid"}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] eq "ROUTING"} {
        add_shape $index [$layer getName] {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($dbu)}}]
      }
    }
  }
}

# Width of the metal that carries a segment, measured across it: the
# widest shape that holds the whole segment or, for a segment that passes
# from one shape into another, the narrower of its two ends.
proc segment_width {index layer x0 y0 x1 y1} {
  set across_x [expr {$y0 == $y1}]
  set whole [widest $index $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $across_x \
    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  if {$whole > 0.0} {
    return $whole
  }
  return [expr {min([widest $index $layer $x0 $y0 $across_x $x0 $y0 $x0 $y0], \
    [widest $index $layer $x1 $y1 $across_x $x1 $y1 $x1 $y1])}]
}

# The widest shape in the bin of x, y that holds the box, measured across a
# horizontal segment when across_x is set
proc widest {index layer x y across_x left bottom right top} {
  global shapes bin
  set key $index,$layer,[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
  if {![dict exists $shapes $key]} {
    return 0.0
  }
  set width 0.0
  set slack 0.001
  foreach shape [dict get $shapes $key] {
    lassign $shape shape_left shape_bottom shape_right shape_top
    if {$left < $shape_left - $slack || $right > $shape_right + $slack || $bottom < $shape_bottom - $slack || $top > $shape_top + $slack} {
      continue
    }
    set across [expr {$across_x ? $shape_top - $shape_bottom : $shape_right - $shape_left}]
    set width [expr {max($width, $across)}]
  }
  return $width
}

# Whether a point lies in a shape of the index
proc point_inside {index layer x y} {
  global shapes bin
  set key $index,$layer,[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
  if {![dict exists $shapes $key]} {
    return 0
  }
  set slack 0.001
  foreach shape [dict get $shapes $key] {
    lassign $shape left bottom right top
    if {$x >= $left - $slack && $x <= $right + $slack && $y >= $bottom - $slack && $y <= $top + $slack} {
      return 1
    }
  }
  return 0
}

# Cuts of the via array nearest to a via resistor's ends. The solver puts
# those ends on its own nodes, up to half a strap's width from the array.
proc segment_cuts {layer x0 y0 x1 y1} {
  global shapes bin
  set best 0
  set best_distance 1e9
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set key grid,$layer,[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
    if {![dict exists $shapes $key]} {
      continue
    }
    foreach shape [dict get $shapes $key] {
      lassign $shape left bottom right top cuts
      set dx [expr {max($left - $x, 0.0, $x - $right)}]
      set dy [expr {max($bottom - $y, 0.0, $y - $top)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $cuts
      }
    }
  }
  return [expr {$best_distance <= 2.5 ? $best : 0}]
}

# Worst ratio of current to limit on each layer, from the solver's
# resistor currents. A segment inside a standard cell's own pin is left to
# the cell library; its count and largest current are reported.
proc check_current {em_file limits unmatched_file} {
  global tech
  set worst [dict create]
  set in_cells 0
  set in_cells_ma 0.0
  set unmatched 0
  set missed [open $unmatched_file w]
  set stream [open $em_file]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "$em_file: unparsed line: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set current_ma [expr {abs($current) * 1000.0}]
    if {$layer0 eq $layer1} {
      set layer $layer0
      set width [segment_width grid $layer $x0 $y0 $x1 $y1]
      if {$width == 0.0} {
        set in_pin 1
        foreach {x y} [list $x0 $y0 $x1 $y1] {
          if {![point_inside cell $layer $x $y] && ![point_inside grid $layer $x $y]} {
            set in_pin 0
          }
        }
        if {$in_pin && ([point_inside cell $layer $x0 $y0] || [point_inside cell $layer $x1 $y1])} {
          incr in_cells
          set in_cells_ma [expr {max($in_cells_ma, $current_ma)}]
        } else {
          puts $missed $line
          incr unmatched
        }
        continue
      }
      set limit [expr {[dict get $limits $layer] * $width}]
    } else {
      set lower [$tech findLayer $layer0]
      set upper [$tech findLayer $layer1]
      if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
        set lower $upper
      }
      set layer [[$lower getUpperLayer] getName]
      set cuts [segment_cuts $layer $x0 $y0 $x1 $y1]
      if {$cuts == 0} {
        puts $missed $line
        incr unmatched
        continue
      }
      set limit [expr {[dict get $limits $layer] * $cuts}]
    }
    set ratio [expr {$current_ma / $limit}]
    if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $ratio $current_ma $limit [format "%.2f,%.2f" $x0 $y0]]
    }
  }
  close $stream
  close $missed
  return [list $worst $unmatched $in_cells $in_cells_ma]
}

# RAILS
set limits [current_limits $platform/lef/sg13g2_tech.lef]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set_pdnsim_net_voltage -net $net_name -voltage $supply($net_name)

  set voltage_file $work/$level.$net_name.voltage.csv
  set em_file $work/$level.$net_name.current.csv
  file delete $voltage_file $em_file
  if {$level eq "rx_dsp"} {
    set vsrc $work/$level.$net_name.vsrc
    set sources [partition_sources $net_name $supply($net_name) $vsrc]
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltage_file -enable_em -em_outfile $em_file
  } else {
    set sources 0
    foreach bterm [$net getBTerms] {
      incr sources [llength [$bterm getBPins]]
    }
    analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $em_file
  }

  # Worst drop over every terminal, and the top's at the partition's pins
  set worst 0.0
  set at_partition none
  set stream [open $voltage_file]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      error "$voltage_file: unparsed line: $line"
    }
    lassign $fields instance terminal layer x y volts
    set drop [expr {abs($supply($net_name) - $volts) * 1000.0}]
    set worst [expr {max($worst, $drop)}]
    if {$instance eq "u_rx_dsp"} {
      set at_partition [format %.3f $drop]
    }
  }
  close $stream

  puts $result [format "%s %s worst_mv %.3f at_partition_mv %s supply_v %.2f current_ma %.3f sources %d" \
    $level $net_name $worst $at_partition [expr {max($supply(VDD), $supply(VSS))}] \
    [expr {$level_power / $supply(VDD) * 1000.0}] $sources]

  collect_shapes $net
  lassign [check_current $em_file $limits $work/$level.$net_name.unmatched.csv] worst_current unmatched in_cells in_cells_ma
  dict for {layer item} $worst_current {
    lassign $item ratio current limit place
    puts $result [format "%s %s layer %s ratio %.4f current_ma %.4f limit_ma %.4f at %s" \
      $level $net_name $layer $ratio $current $limit $place]
  }
  puts $result [format "%s %s segments unmatched %d in_cell_pins %d in_cell_pins_max_ma %.4f" \
    $level $net_name $unmatched $in_cells $in_cells_ma]
}
close $result
file rename -force $::env(RESULT).new $::env(RESULT)
