# Clock nets whose loads lie far from their driver get repeaters along a
# path round the macros, so that no clock wire runs longer than a pitch.

# OBSTACLES
# Each placed macro or hardened block as {x_min y_min x_max y_max} in
# database units
proc clock_obstacles {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc segment_blocked {start end obstacles} {
  lassign $start x0 y0
  lassign $end x1 y1
  set x_min [expr {min($x0, $x1)}]
  set x_max [expr {max($x0, $x1)}]
  set y_min [expr {min($y0, $y1)}]
  set y_max [expr {max($y0, $y1)}]
  foreach box $obstacles {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$x_max > $box_x_min && $x_min < $box_x_max && $y_max > $box_y_min && $y_min < $box_y_max} {
      return 1
    }
  }
  return 0
}

proc path_blocked {path obstacles} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    if {[segment_blocked $start $end $obstacles]} {
      return 1
    }
  }
  return 0
}

proc polyline_length {path} {
  set length 0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

# PATHS
# The shortest free path among the two L shapes and the L shapes through a
# point beside any obstacle's corner, offset from it; the plain L along x
# first if none is free.
proc clock_path {from to obstacles offset} {
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach box $obstacles {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    set box_x_min [expr {$box_x_min - $offset}]
    set box_y_min [expr {$box_y_min - $offset}]
    set box_x_max [expr {$box_x_max + $offset}]
    set box_y_max [expr {$box_y_max + $offset}]
    foreach corner [list [list $box_x_min $box_y_min] [list $box_x_min $box_y_max] \
                         [list $box_x_max $box_y_min] [list $box_x_max $box_y_max]] {
      lassign $corner cx cy
      foreach first [list [list $cx $y0] [list $x0 $cy]] {
        foreach second [list [list $x1 $cy] [list $cx $y1]] {
          lappend candidates [list $from $first $corner $second $to]
        }
      }
    }
  }
  set best [lindex $candidates 0]
  set best_length -1
  foreach path $candidates {
    if {[path_blocked $path $obstacles]} continue
    set length [polyline_length $path]
    if {$best_length < 0 || $length < $best_length} {
      set best $path
      set best_length $length
    }
  }
  set cleaned [list [lindex $best 0]]
  foreach point [lrange $best 1 end] {
    if {$point ne [lindex $cleaned end]} {
      lappend cleaned $point
    }
  }
  return $cleaned
}

proc polyline_point {path distance} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length == 0 ? 0.0 : double($distance) / $length}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $path end]
}

# REPEATERS
# Loads beyond reach of the driver are grouped, the farthest first, with
# the loads within a cluster's radius of it, up to the fanout limit less
# one. Each group gets a buffer at its centre, reached from the driver by
# repeaters every pitch along its path, which turns at an offset from the
# obstacles' corners; groups whose paths run together share those
# repeaters. Returns the number of buffers added.
proc repair_clock_reach {nets reach pitch radius max_fanout master prefix obstacles offset} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set reach_dbu [ord::microns_to_dbu $reach]
  set pitch_dbu [ord::microns_to_dbu $pitch]
  set radius_dbu [ord::microns_to_dbu $radius]
  set offset_dbu [ord::microns_to_dbu $offset]
  set added 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach_dbu} {
        lappend far [list $iterm $x $y $distance]
      }
    }
    if {[llength $far] == 0} continue

    set groups {}
    set far [lsort -integer -decreasing -index 3 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed seed_x seed_y
      set members {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {[llength $members] < $max_fanout - 1 && abs($x - $seed_x) + abs($y - $seed_y) <= $radius_dbu} {
          lappend members $item
        } else {
          lappend rest $item
        }
      }
      lappend groups $members
      set far $rest
    }

    set repeaters [dict create]
    set net_name [string map {/ _ . _ \\ {}} [$net getName]]
    foreach members $groups {
      set x 0
      set y 0
      foreach item $members {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set centre [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
      set path [clock_path [list $driver_x $driver_y] $centre $obstacles $offset_dbu]
      set length [polyline_length $path]
      set source $net
      set key ""
      for {set distance $pitch_dbu} {$distance < $length} {incr distance $pitch_dbu} {
        set point [polyline_point $path $distance]
        set key "$key/[join $point ,]"
        if {![dict exists $repeaters $key]} {
          dict set repeaters $key [reach_buffer $buffer_master ${prefix}_${net_name}_[dict size $repeaters] $point $source]
        }
        set source [dict get $repeaters $key]
      }
      set group_net [reach_buffer $buffer_master ${prefix}_${net_name}_[dict size $repeaters] $centre $source]
      dict set repeaters "$key/group[dict size $repeaters]" $group_net
      foreach item $members {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $group_net
      }
    }
    incr added [dict size $repeaters]
    puts [format "%s: %d loads beyond %.0f um in %d groups, %d buffers" [$net getName] \
      [tcl::mathop::+ 0 {*}[lmap members $groups {llength $members}]] $reach [llength $groups] [dict size $repeaters]]
  }
  return $added
}

proc reach_buffer {master name point source} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $output
}

# Nets that carry a clock to a load, by the timer's clock network
proc clock_tree_nets {} {
  set nets [dict create]
  foreach inst [sta::network_leaf_instances] {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![sta::is_clock $pin] || [$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    $pins finish
  }
  return [dict values $nets]
}

# Register clock pins behind a clock net, through buffers and inverters,
# of the registers that the optional procedure accepts
proc clock_sink_pins {net {accept {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_sink_pins [$output getNet] $accept]
        }
      }
    } elseif {[regexp {^sg13g2_(s?df|dl)} $master] && ($accept eq "" || [$accept $inst])} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
