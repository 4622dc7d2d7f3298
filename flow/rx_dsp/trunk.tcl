# Clock trunks that follow the floorplan: the macro rows split the core into
# bands, every clock net gets a tap in each band that it serves, and the taps
# are reached through repeaters that run along the bands and down the
# channels beside the macro stack. The tree builder then works inside one
# band at a time.

# FLOORPLAN
# Macro rows are merged by their vertical extent, each widened by the halo.
proc macro_rows {halo} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}] \
      [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set rows {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box y_min y_max x_min x_max
    if {[llength $rows] > 0 && $y_min <= [lindex $rows end 1]} {
      lassign [lindex $rows end] row_y_min row_y_max row_x_min row_x_max
      lset rows end [list $row_y_min [expr {max($row_y_max, $y_max)}] \
        [expr {min($row_x_min, $x_min)}] [expr {max($row_x_max, $x_max)}]]
    } else {
      lappend rows $box
    }
  }
  return $rows
}

# The free bands between the rows, as {y_min y_max}
proc clock_bands {rows} {
  set core [[ord::get_db_block] getCoreArea]
  set bands {}
  set bottom [$core yMin]
  foreach row $rows {
    lassign $row y_min y_max
    if {$y_min - $bottom > [ord::microns_to_dbu 20]} {
      lappend bands [list $bottom $y_min]
    }
    set bottom [expr {max($bottom, $y_max)}]
  }
  if {[$core yMax] - $bottom > [ord::microns_to_dbu 20]} {
    lappend bands [list $bottom [$core yMax]]
  }
  return $bands
}

# A point beside a macro row belongs to the nearest band.
proc band_of {bands y} {
  set best 0
  set best_distance -1
  set index 0
  foreach band $bands {
    lassign $band y_min y_max
    set distance [expr {$y < $y_min ? $y_min - $y : ($y > $y_max ? $y - $y_max : 0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc in_row {rows x y} {
  foreach row $rows {
    lassign $row y_min y_max x_min x_max
    if {$y > $y_min && $y < $y_max && $x > $x_min && $x < $x_max} {
      return 1
    }
    if {$y > $y_min && $y < $y_max} {
      return 2
    }
  }
  return 0
}

# PATHS
# Within a band a trunk runs along the band first. Between bands it runs to
# the nearer channel beside the stack, along it, and into the far band.
proc trunk_path {rows bands from to channel_offset} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set stack_x_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  set stack_x_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set beside_row [expr {[in_row $rows $from_x $from_y] == 2}]
  if {[band_of $bands $from_y] == [band_of $bands $to_y] && !$beside_row} {
    set points [list $from [list $to_x $from_y] $to]
  } elseif {$from_x < $stack_x_min || $from_x > $stack_x_max} {
    set points [list $from [list $from_x $to_y] $to]
  } else {
    set west [expr {$stack_x_min - $channel_offset}]
    set east [expr {$stack_x_max + $channel_offset}]
    set channel [expr {abs($from_x - $west) + abs($to_x - $west) < abs($from_x - $east) + abs($to_x - $east) ? $west : $east}]
    set points [list $from [list $channel $from_y] [list $channel $to_y] $to]
  }
  set path [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    if {$point ne [lindex $path end]} {
      lappend path $point
    }
  }
  return $path
}

# NETLIST EDITS
proc clock_buffer {master name x y source} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# A tap in the band's free rows, at the centre of its loads
proc tap_location {bands band x y} {
  lassign [lindex $bands $band] y_min y_max
  set margin [ord::microns_to_dbu 10]
  return [list $x [expr {max($y_min + $margin, min($y_max - $margin, $y))}]]
}

# TAPS
# The net's loads are grouped by band and by kind, clock gates apart from
# registers, and each group is moved onto a tap of its own. Returns
# {tap_inst tap_net kind band} for each group.
proc band_taps {net rows bands tap_master} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set kind [expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
    dict lappend groups [list [band_of $bands $y] $kind] [list $iterm $x $y]
  }
  set taps {}
  dict for {key items} $groups {
    lassign $key band kind
    set x 0
    set y 0
    foreach item $items {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    lassign [tap_location $bands $band [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]] tap_x tap_y
    set name clock_tap_[string map {/ _ . _} [$net getName]]_${kind}_$band
    set tap_net [clock_buffer $tap_master $name $tap_x $tap_y $net]
    foreach item $items {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $tap_net
    }
    set tap [[ord::get_db_block] findInst $name]
    [$tap findITerm A] disconnect
    lappend taps [list $tap $tap_net $kind $band]
    puts [format "%s: %d %s loads in band %d on %s at %.0f %.0f um" [$net getName] [llength $items] $kind $band \
      $name [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
  }
  return $taps
}

# TRUNK
# Repeaters stand every pitch along each tap's path from the driver. Paths
# that run together share their repeaters, so a spine serves every band
# that lies along it.
proc build_trunk {net taps rows bands pitch repeater_master channel_offset} {
  set block [ord::get_db_block]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set step [ord::microns_to_dbu $pitch]
  set offset [ord::microns_to_dbu $channel_offset]
  set prefix clock_trunk_[string map {/ _ . _} [$net getName]]
  set repeaters [dict create]
  foreach tap $taps {
    lassign $tap inst tap_net kind band
    lassign [$inst getLocation] tap_x tap_y
    set path [trunk_path $rows $bands [list $driver_x $driver_y] [list $tap_x $tap_y] $offset]
    set length [polyline_length $path]
    set source $net
    set key ""
    for {set distance $step} {$distance < $length} {incr distance $step} {
      lassign [polyline_point $path $distance] x y
      set key "$key/$x,$y"
      if {![dict exists $repeaters $key]} {
        dict set repeaters $key [clock_buffer $repeater_master ${prefix}_[dict size $repeaters] $x $y $source]
      }
      set source [dict get $repeaters $key]
    }
    [$inst findITerm A] connect $source
    puts [format "%s: tap %s over %.0f um" [$net getName] [$inst getName] [ord::dbu_to_microns $length]]
  }
  return [dict size $repeaters]
}

# BALANCE
# The tree builder balances each tap's tree alone, so the taps are brought
# to the latest one's mean register arrival at the slow corner by buffers in
# series ahead of each tap.

# Flip-flop clock pins below a net, through the tree's buffers only
proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc tap_registers {net} {
  return [lmap iterm [clock_sink_pins $net is_flop] {pin_name $iterm}]
}

proc tap_arrivals {clock groups} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [get_full_name $pin] [dict get $corners slow]
  }
  set means [dict create]
  dict for {tap names} $groups {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $arrival $name]}]
    }
    dict set means $tap [expr {$sum / [llength $names] * 1e9}]
  }
  return $means
}

# A delay buffer goes in ahead of a pin, or the last one comes out again.
proc delay_ahead {iterm master name} {
  set inst [$iterm getInst]
  set source [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  $iterm connect [clock_buffer $master $name $x $y $source]
}

proc remove_delay {iterm name} {
  set net [$iterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {[$buffer getName] ne $name} {
    error "[$buffer getName] drives [$net getName], not $name"
  }
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $source
}

# How early the latest of a point's taps is against the target
proc point_lack {means names target} {
  return [tcl::mathfunc::min {*}[lmap name $names {expr {$target - [dict get $means $name]}}]]
}

# Each point {name pin taps} takes a buffer ahead of its pin while all of
# its taps are more than half a buffer's delay early, and gives its last
# one back while all are that late. Each buffer's delay is taken from the
# one before it at that point.
proc balance_points {clock groups points target delay_master max_stages stages} {
  set means [tap_arrivals $clock $groups]
  set steps [dict create]
  foreach point $points {
    dict set steps [lindex $point 0] 0.12
  }
  for {set round 0} {$round < $max_stages} {incr round} {
    set changed {}
    foreach point $points {
      lassign $point name iterm names
      set lack [point_lack $means $names $target]
      set half [expr {0.5 * [dict get $steps $name]}]
      set count [dict get $stages $name]
      if {$lack > $half && $count < $max_stages} {
        dict incr stages $name
        delay_ahead $iterm $delay_master ${name}_delay_[expr {$count + 1}]
        lappend changed $point
      } elseif {$lack < -$half && $count > 0} {
        remove_delay $iterm ${name}_delay_$count
        dict incr stages $name -1
        lappend changed $point
      }
    }
    if {[llength $changed] == 0} break
    set before $means
    set means [tap_arrivals $clock $groups]
    foreach point $changed {
      lassign $point name iterm names
      set moved [expr {abs([point_lack $means $names $target] - [point_lack $before $names $target])}]
      dict set steps $name [expr {max(0.02, $moved)}]
    }
  }
  return [list $means $stages]
}

# The target is the latest register tap's mean before any delay goes in.
# Delay that every tap of a clock gate needs goes in ahead of the gate, so
# that the gate's clock leads its registers by no more than its own tree:
# with it all below the gates, the enables from rst_n missed by 0.23 ns
# (r17). The register taps then take what they still lack. Called again
# with the returned state after legalization, which spread the stacked
# buffers and made the taps with the longest chains up to 0.2 ns late (r17).
proc balance_taps {clock taps gates delay_master max_stages {state {}}} {
  set groups [dict create]
  set tap_points {}
  foreach tap $taps {
    lassign $tap inst tap_net kind band
    if {$kind ne "register"} continue
    set names [tap_registers $tap_net]
    if {[llength $names] == 0} {
      error "no registers below [$tap_net getName]"
    }
    dict set groups [$inst getName] $names
    lappend tap_points [list [$inst getName] [$inst findITerm A] [list [$inst getName]]]
  }
  set gate_points {}
  foreach gate $gates {
    lassign $gate iterm names
    lappend gate_points [list [string map {. _ / _} [[$iterm getInst] getName]] $iterm $names]
  }

  if {[dict size $state] == 0} {
    set target [tcl::mathfunc::max {*}[dict values [tap_arrivals $clock $groups]]]
    set stages [dict create]
    foreach point [concat $gate_points $tap_points] {
      dict set stages [lindex $point 0] 0
    }
  } else {
    set target [dict get $state target]
    set stages [dict get $state stages]
  }
  lassign [balance_points $clock $groups $gate_points $target $delay_master $max_stages $stages] means stages
  lassign [balance_points $clock $groups $tap_points $target $delay_master $max_stages $stages] means stages

  foreach point $gate_points {
    puts [format "Gate %s: %d delay buffers" [lindex $point 0] [dict get $stages [lindex $point 0]]]
  }
  dict for {name mean} $means {
    puts [format "Tap %s: %.3f ns, %d delay buffers, target %.3f ns" $name $mean [dict get $stages $name] $target]
  }
  return [dict create target $target stages $stages]
}
