source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_eco $input

# OPEN NETS
# A net whose parasitics from the stage before miss some of its pins has
# wires that no longer reach them: after the transplant's full global route,
# the detailed router kept part of test_mode_port's old wire and left
# u_gate_dec.u_cell/SCE and two diodes off it. Such nets are routed again
# in this pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_drivers {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set partial 1
  } elseif {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set partial 0
  } elseif {$partial && [regexp {^ (\S+)$} $line -> pin]} {
    lappend open_drivers $pin
  }
}
set open_nets {}
foreach pin $open_drivers {
  lappend open_nets [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}
puts "Nets with pins off their wires: [llength $open_nets]"

# RELEASED CELLS
# Every cell of the released partition is held as it is, so that repair
# neither resizes, moves nor removes it; the frozen check allows only new
# cells to be placed. So is every net that a released cell or an input port
# drives: the resizer stops with RSZ-3006 where it would buffer ahead of a
# held load, as on u_tcm_dec/_24757_ in the first trial. The transplant's
# isolation buffers leave the new cells on nets of their own.
set released [dict create]
set names [open $::env(RELEASED_CELLS)]
foreach name [split [read $names] \n] {
  dict set released $name 1
}
close $names
proc released_net {net} {
  global released
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $released [[$driver getInst] getName]]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set held_nets {}
set new_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[released_net $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  } else {
    lappend new_nets $net
  }
}

# A released cell that a new net reaches, such as a read-data register
# whose D the new cone drives, stays free, since the resizer stops
# (RSZ-3006 on eco_net_u_dsp_regs__0071_) where it would buffer ahead of a
# held load. Its master is put back after the repairs, so that it keeps
# its size and place.
set free_released [dict create]
foreach net $new_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $released [$inst getName]]} {
      dict set free_released [$inst getName] [[$inst getMaster] getName]
    }
  }
}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && ![dict exists $free_released $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "Released cells held: [llength $held], free on new nets: [dict size $free_released]; nets held: [llength $held_nets]"

# CLOCK LEAF SLEW
# A released clock leaf that the transplant's router led round new cells
# can come near the SDC's clock-path limit of 150 ps: useful_skew_29_2's
# six registers rose from 142 to 156 ps at the slow corner in r20, and the
# finishing stages added 2 ps more. The buffer of such a leaf takes the next
# size in place, ahead of timing repair, which then sees the leaf's earlier
# clock. Only leaves whose loads are all released registers are sized: a
# leaf that took new registers was chosen for its room, and the trees above
# the leaves keep their cells.
set clock_slew_target 0.145

# The larger buffer stays in its row at the nearest place, by whole sites
# to the left, where it covers no released cell, and is locked through
# legalization, so that new cells make room for it. Left to the legalizer,
# useful_skew_29_2 went 60 um away in the first trial, with its wire.
proc keep_in_row {inst} {
  global released
  set block [ord::get_db_block]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set width [expr {[$box xMax] - [$box xMin]}]
  set row {}
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] > $x} {
      set row $candidate
    }
  }
  if {$row eq {}} {
    error "no row at [$inst getName]"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set taken {}
  set new_neighbours {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= $y + [$box getDY] || [$other_box yMax] <= $y
        || [$other_box xMax] <= $x - $width || [$other_box xMin] >= $x + $width} continue
    if {[dict exists $released [$other getName]]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    } else {
      lappend new_neighbours $other
    }
  }
  for {set place $x} {$place > $x - $width} {incr place -$site} {
    if {$place < [$row_box xMin] || $place + $width > [$row_box xMax]} continue
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $place + $width && [lindex $span 1] > $place} {
        set free 0
      }
    }
    if {$free} {
      $inst setLocation $place $y
      $inst setPlacementStatus LOCKED
      # New cells in its way are taken off the list of cells that
      # legalize_eco locks, so that they move.
      foreach other $new_neighbours {
        set other_box [$other getBBox]
        if {[$other_box xMin] < $place + $width && [$other_box xMax] > $place} {
          dict unset ::eco_places [$other getName]
        }
      }
      return
    }
  }
  error "no room in the row of [$inst getName] for [[$inst getMaster] getName]"
}
proc register_master {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}
set leaf_slews [dict create]
foreach inst [sta::network_leaf_instances] {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    set slew [get_property $pin slew_max]
    if {![dict exists $leaf_slews $name] || $slew > [dict get $leaf_slews $name]} {
      dict set leaf_slews $name $slew
    }
  }
  $pins finish
}
set sized_clock_drivers {}
dict for {name slew} $leaf_slews {
  if {$slew <= $clock_slew_target || ![dict exists $released $name]} continue
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  set leaf [regexp {^sg13g2_buf_(\d+)$} $master -> size]
  if {$leaf} {
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ![string match sg13g2_antenna* [$load_master getName]]
          && (![register_master $load_master] || ![dict exists $released [[$load getInst] getName]])} {
        set leaf 0
      }
    }
  }
  if {!$leaf || $size >= 16} {
    puts [format "Clock driver %s (%s): %.1f ps, left as it is" $name $master [expr {$slew * 1000}]]
    continue
  }
  set larger sg13g2_buf_[expr {$size * 2}]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $larger]
  $inst setDoNotTouch 1
  keep_in_row $inst
  lappend sized_clock_drivers $inst
  puts [format "Clock driver %s: %s to %s at %s, worst load slew %.1f ps" $name $master $larger \
    [$inst getLocation] [expr {$slew * 1000}]]
}
puts "Clock leaf drivers sized: [llength $sized_clock_drivers]"

# REPAIR
# Only what the ECO broke is repaired: slew, load and fanout, then setup and
# hold misses. Setup takes no margin, so that released paths that meet
# timing keep their cells; the release's passes worked to 0.3 ns, which here
# would rework most of the block. Buffers follow the release's passes: no
# buf_1, and delay cells only for hold. The scan enable is left free, so
# that the new registers' shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_repair_slew
set_dont_use {sg13g2_buf_1 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
global_connect
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

foreach inst $held {
  $inst setDoNotTouch 0
}
set restored 0
dict for {name master} $free_released {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "released cell $name was removed by repair"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "Released cells given back their size: $restored"
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_eco
foreach inst $sized_clock_drivers {
  $inst setPlacementStatus PLACED
}
lassign [reroute_eco $build/reports/$input.drc.rpt] changed rerouted
foreach net $open_nets {
  reroute_wire $net
}
incr rerouted [llength $open_nets]
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]
save_stage $output

# FIGURES
report_stage $output 0
set metrics [open $build/reports/$output.metrics a]
puts $metrics "clock_drivers_sized [llength $sized_clock_drivers]"
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "open_nets_rerouted [llength $open_nets]"
puts $metrics "drc [count_markers $build/reports/$output.drc.rpt]"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
