set level $::env(LEVEL)
source flow/$level/setup.tcl
read_libraries slow
read_db $::env(DB)

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $macro_plan] / 2} {
  fail "[llength $macros] macros, expected [expr {[llength $macro_plan] / 2}]"
}

# UTILIZATION
# The outline is frozen at the size that the RTL freeze's netlist gave at
# 52%, so the core must have the set figures, and the cells that it was sized
# for must still fill about 52% of it. Buffers and resized cells come after
# the floorplan and are not counted.
set starting_utilization 0.52
if {abs([microns [$core dx]] - $core_width) > 0.01 || abs([microns [$core dy]] - $core_height) > 0.01} {
  fail "core [microns [$core dx]] x [microns [$core dy]] um, frozen at $core_width x $core_height um"
}
if {[info exists die_side] && (abs([microns [$die dx]] - $die_side) > 0.01 || abs([microns [$die dy]] - $die_side) > 0.01)} {
  fail "die [microns [$die dx]] x [microns [$die dy]] um, frozen at $die_side um square"
}
set sized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^sg13g2_(buf|dlygate|fill|decap|antenna)} [$master getName]]} {
    set sized_area [expr {$sized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set sized_utilization [expr {($sized_area + $macro_area) / $core_area}]
puts [format "Utilization without buffers: %.3f" $sized_utilization]
if {![info exists partition_band]} {
  if {abs($sized_utilization - $starting_utilization) > 0.03} {
    fail [format "utilization %.3f is not about %.2f" $sized_utilization $starting_utilization]
  }
} else {
  # The top's core holds the partition and its own cells at 52%, and is never
  # narrower than the partition and its bands.
  set partition_side 0.0
  foreach inst $macros {
    set partition_side [expr {max($partition_side, [microns [[$inst getBBox] getDX]], [microns [[$inst getBBox] getDY]])}]
  }
  set side [expr {max(sqrt($macro_area + $sized_area / $starting_utilization), $partition_side + 2 * ($partition_band + $macro_halo))}]
  if {abs([microns [$core dx]] - $side) > 0.03 * $side} {
    fail [format "core side %.1f um, while the cells at %.2f need %.1f um" [microns [$core dx]] $starting_utilization $side]
  }
}
if {abs([microns [$core dx]] - [microns [$core dy]]) > 4.0} {
  fail "core is not square: [microns [$core dx]] x [microns [$core dy]] um"
}

# MACROS
# Inside the core, on the manufacturing grid, firm, apart from each other,
# in the orientation of the plan, and with no standard cell in the keep-out.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name origin ([microns $x], [microns $y]) is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set expected ""
  foreach {pattern orient} $macro_plan {
    if {[regexp "(^|/)$pattern\[./\]" "[string map {\\ {}} $name]/"]} {
      set expected $orient
    }
  }
  if {$expected eq ""} {
    fail "$name is not in the plan"
  } elseif {[$inst getOrient] ne $expected} {
    fail "$name is [$inst getOrient], planned $expected"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
# The flow's blockages cover every macro with its halo. Once the cells are
# legal, none may lie inside one; global placement may still spill over.
set legal [expr {![catch {check_placement -report_file [file rootname $::env(DB)].placement.rpt}]}]
puts "Legal placement: [expr {$legal ? "yes" : "no, cells are checked after detailed placement"}]"
set halo [expr {[ord::microns_to_dbu $macro_halo] - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [corners [$blockage getBBox]] x0 y0 x1 y1
    lassign $keepout k0 l0 k1 l1
    if {$x0 <= $k0 && $y0 <= $l0 && $x1 >= $k1 && $y1 >= $l1 && ![$blockage isSoft]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no placement blockage covers the [format %.1f $macro_halo] um keep-out of [$inst getName]"
  }
  if {!$legal} continue
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] eq "CORE" && [$cell isPlaced] && [overlap $keepout [corners [$cell getBBox]]]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the [format %.1f $macro_halo] um keep-out of [$inst getName]"
  }
}

# PINS
# Every port, or every pad at the top, on the side of the plan
proc side_of {box} {
  global die
  set distance [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set nearest west
  dict for {side value} $distance {
    if {$value < [dict get $distance $nearest]} {
      set nearest $side
    }
  }
  return $nearest
}

set placed_pins 0
dict for {side patterns} $pin_sides {
  foreach pattern $patterns {
    set matched 0
    if {[info exists pad_cells]} {
      foreach inst [$block getInsts] {
        if {[regexp "(^|/)$pattern\$" [$inst getName]]} {
          incr matched
          if {[side_of [$inst getBBox]] ne $side} {
            fail "pad [$inst getName] is on the [side_of [$inst getBBox]] side, planned $side"
          }
        }
      }
    } else {
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr matched
        foreach bpin [$bterm getBPins] {
          if {[side_of [$bpin getBBox]] ne $side} {
            fail "pin [$bterm getName] is on the [side_of [$bpin getBBox]] side, planned $side"
          }
        }
      }
    }
    if {$matched == 0} {
      fail "nothing matches $pattern on the $side side"
    }
    incr placed_pins $matched
  }
}
puts "Pins and pads checked: $placed_pins"

# PAD ORDER
# The pad cells in package order, named by the port on their pad pin or by
# their supply, against the pad list of the integration notes. Positions run
# counter-clockwise from the north-west corner.
proc pad_list {file} {
  set rows {}
  set in_section 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "Pad list and pin order"} {
      set in_section 1
    } elseif {$in_section && [regexp {^=+$} $line] && [llength $rows] > 0} {
      break
    } elseif {$in_section && [regexp {^   \* - (.*)$} $line -> cell]} {
      lappend rows [list [string map {`` {}} $cell]]
    } elseif {$in_section && [regexp {^     - (.*)$} $line -> cell] && [llength $rows] > 0} {
      lset rows end [concat [lindex $rows end] [list [string map {`` {}} $cell]]]
    }
  }
  close $channel
  set sides [dict create]
  set header [lindex $rows 0]
  foreach row [lrange $rows 1 end] {
    foreach side [lrange $header 1 end] name [lrange $row 1 end] {
      dict lappend sides $side $name
    }
  }
  return $sides
}

if {[info exists pad_cells]} {
  set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  set placed [dict create west {} south {} east {} north {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
    set box [$inst getBBox]
    if {[dict exists $supply_masters [$master getName]]} {
      set name [dict get $supply_masters [$master getName]]
    } elseif {[$inst findITerm pad] ne "NULL" && [[$inst findITerm pad] getNet] ne "NULL" \
              && [llength [[[$inst findITerm pad] getNet] getBTerms]] == 1} {
      set name [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    } else {
      fail "pad [$inst getName] ([$master getName]) has no port on its pad pin and is no supply pad"
      continue
    }
    set side [side_of $box]
    set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    dict lappend placed $side [list $along $name]
  }
  set documented [pad_list doc/integration.rst]
  foreach {side order} {west -decreasing south -increasing east -increasing north -decreasing} {
    set layout {}
    foreach pad [lsort -integer $order -index 0 [dict get $placed $side]] {
      lappend layout [lindex $pad 1]
    }
    if {![dict exists $documented $side]} {
      fail "the pad list in doc/integration.rst has no $side side"
      continue
    }
    set listed [dict get $documented $side]
    if {[llength $layout] != [llength $listed]} {
      fail "$side side holds [llength $layout] pads, the pad list [llength $listed]"
    }
    for {set position 0} {$position < max([llength $layout], [llength $listed])} {incr position} {
      if {[lindex $layout $position] ne [lindex $listed $position]} {
        fail "$side side, position [expr {$position + 1}]: [lindex $layout $position] in the layout, [lindex $listed $position] in the pad list"
      }
    }
  }
  puts "Pads against the pad list: [llength [concat {*}[dict values $documented]]] listed"
}

# PARTITION BAND
if {[info exists partition_band]} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "rx_dsp"} continue
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
      if {[microns $gap] < $partition_band} {
        fail "partition lies [microns $gap] um from the core edge, less than $partition_band"
      }
    }
  }
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $max_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_layer} {
  fail "block routes up to level [$block getMaxRoutingLayer], planned $max_layer"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $max_layer"
      }
    }
  }
}

# SUPPLIES
# Every supply pin of every instance on a supply net, and each net's shapes
# joined into one grid that reaches every instance.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower [$iterm getSigType]] net"
    }
  }
}
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
