source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_eco $input

# CLOCK PIN SLEW
# A clock net that brings any pin over the target at the slow corner, on
# the extracted parasitics, tries each buffer that it drives one size down
# and then its driver one size up. It keeps the first trial that brings the
# worst slew over its driver's input net, itself and its buffers' output
# nets under the target, or else the lowest, if that is lower than before.
# A smaller load goes first, since a larger cell can be moved in
# legalization: in r23 the decoder gate's root buffer, a buf_8 driving
# three trunk branches about 200 um long, gave
# clock_trunk_u_gate_dec_u_cell_root_6/A 150.1 ps, over the 150 ps
# clock-path limit, and as a buf_16 it read 122 ps here but loaded the
# gate's output to 160 ps once placed and routed.
set clock_slew_target 0.145
set larger_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set smaller_clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}

proc sink_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set over_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  if {[worst_slew [sink_pins $net]] > $clock_slew_target} {
    lappend over_nets [$net getName]
  }
}

set clock_buffers_sized 0
foreach net_name $over_nets {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set pins [sink_pins $net]
  set trials {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![dict exists $smaller_clock_buffers [[$load getMaster] getName]] || [$load findITerm X] eq "NULL"} continue
    lappend pins {*}[sink_pins [[$load findITerm X] getNet]]
    lappend trials [list [$load getName] [dict get $smaller_clock_buffers [[$load getMaster] getName]]]
  }
  if {[dict exists $larger_clock_buffers [[$driver getMaster] getName]] && [$driver findITerm A] ne "NULL"} {
    lappend pins {*}[sink_pins [[$driver findITerm A] getNet]]
    lappend trials [list [$driver getName] [dict get $larger_clock_buffers [[$driver getMaster] getName]]]
  }
  set before [worst_slew $pins]
  set best {}
  set best_slew $before
  foreach trial $trials {
    lassign $trial name master
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    replace_cell $cell $master
    set slew [worst_slew $pins]
    replace_cell $cell $original
    if {$slew < $best_slew - 0.0005} {
      set best $trial
      set best_slew $slew
    }
    if {$best_slew <= $clock_slew_target} break
  }
  if {$best eq {}} {
    puts [format "Clock net %s: %.1f ps, no trial lower" $net_name [expr {$before * 1000}]]
    continue
  }
  lassign $best name master
  replace_cell [get_cells $name] $master
  puts [format "Clock net %s: %s to %s, worst pin %.1f ps to %.1f ps" $net_name $name $master \
    [expr {$before * 1000}] [expr {$best_slew * 1000}]]
  incr clock_buffers_sized
}
puts "Clock buffers sized: $clock_buffers_sized"

# PATH SIZING
# Cells on paths under the margin take a larger size of their own function
# where the endpoints' slack on the extracted parasitics gains by it, cell by
# cell along the worst paths, in rounds until no cell gains. The ECO passes'
# repair judges these paths on estimates, which read +0.003 ns in r22 where
# the extraction read -0.277 ns. On r22's finish extraction this sizing took
# -0.204 ns to +0.072 ns with nine cells, before legalization and routing.
set endpoint_margin 0.1
set larger_sizes {
  sg13g2_buf_1 {sg13g2_buf_2 sg13g2_buf_4} sg13g2_buf_2 {sg13g2_buf_4 sg13g2_buf_8} sg13g2_buf_4 {sg13g2_buf_8}
  sg13g2_inv_1 {sg13g2_inv_2 sg13g2_inv_4} sg13g2_inv_2 {sg13g2_inv_4}
  sg13g2_nand2_1 {sg13g2_nand2_2} sg13g2_nor2_1 {sg13g2_nor2_2} sg13g2_a21oi_1 {sg13g2_a21oi_2}
  sg13g2_a21o_1 {sg13g2_a21o_2} sg13g2_and2_1 {sg13g2_and2_2} sg13g2_or2_1 {sg13g2_or2_2}
  sg13g2_nand2b_1 {sg13g2_nand2b_2} sg13g2_nor2b_1 {sg13g2_nor2b_2} sg13g2_nor3_1 {sg13g2_nor3_2}
  sg13g2_and3_1 {sg13g2_and3_2} sg13g2_or3_1 {sg13g2_or3_2} sg13g2_mux2_1 {sg13g2_mux2_2}
}

proc short_path_cells {margin} {
  set endpoints {}
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 20 \
      -slack_max $margin -sort_by_slack] {
    set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    lappend endpoints [lindex $names 0]
    foreach name $names {
      if {[string match */X $name] || [string match */Y $name]} {
        lappend cells [file dirname $name]
      }
    }
  }
  return [list [lsort -unique $endpoints] [lsort -unique $cells]]
}

# Sum of the endpoints' slack under the margin
proc shortfall {endpoints margin} {
  set total 0.0
  foreach name $endpoints {
    set slack [get_property [get_pins $name] slack_max]
    if {$slack < $margin} {
      set total [expr {$total + $slack - $margin}]
    }
  }
  return $total
}

set sized 0
for {set round 0} {$round < 4} {incr round} {
  lassign [short_path_cells $endpoint_margin] endpoints cells
  set round_sized $sized
  foreach name $cells {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {![dict exists $larger_sizes $master]} continue
    set best $master
    set best_shortfall [shortfall $endpoints $endpoint_margin]
    foreach larger [dict get $larger_sizes $master] {
      replace_cell $cell $larger
      set trial [shortfall $endpoints $endpoint_margin]
      if {$trial > $best_shortfall + 0.001} {
        set best $larger
        set best_shortfall $trial
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      puts [format "Sized: %s %s to %s, shortfall %.3f ns" $name $master $best $best_shortfall]
      incr sized
    }
  }
  if {$sized == $round_sized} break
}
puts "Cells sized: $sized"
report_worst_slack -max

# LOAD SPLITS
# The ECO passes leave a few paths short where a weak cell with no larger
# size drives its next stage and far side loads on one net: in r22 an
# xnor2_1 in the LMS update of pair 3 drove 48 fF at 0.66 ns of slew, and
# u_ffe/g_lms[3].part_high[20] missed setup by 0.277 ns once extracted. The
# resizer's own split fails on extracted parasitics (RSZ-0075). So each
# driver on a path under the margin whose slew is over the limit hands its
# side loads to a buffer of its own beside it.
set slew_limit 0.35

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc side_loads {driver next} {
  set net [get_nets -of_objects $driver]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {$next eq "" || [get_full_name $pin] ne [get_full_name $next]} {
      lappend loads $pin
    }
  }
  return $loads
}

# The paths are taken down as pin names first, since each slack query that
# follows can update the timing and leave the found paths dangling (a crash
# in r22's first trial). Every path into an endpoint under the margin counts,
# and the search runs again after the splits, on the new nets' pin loads
# alone, since one slow cone can hold several such drivers.
proc short_stages {margin} {
  set stages {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 50 \
      -slack_max $margin -sort_by_slack] {
    set names [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
      lappend stages [list [lindex $names $i] [lindex $names [expr {$i + 1}]] [lindex $names end]]
    }
  }
  return $stages
}

# Only a driver whose next stage stands beside it gains, since the buffer
# stands there too; in r22's second trial two splits whose next stage was
# far, or whose side loads were as short as the path, made it 0.15 ns worse.
# The side loads need room for the buffer's delay.
set near_distance 20
set buffer_room 0.15

proc pin_distance {a b} {
  lassign [pin_location $a] ax ay
  lassign [pin_location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set split_nets [dict create]
set splits 0
for {set round 0} {$round < 3} {incr round} {
  set round_splits $splits
  foreach stage [short_stages $endpoint_margin] {
    lassign $stage driver_name next_name endpoint_name
    set driver [get_pins -quiet $driver_name]
    set next [get_pins -quiet $next_name]
    set endpoint [get_pins -quiet $endpoint_name]
    if {$driver eq "" || $next eq "" || $endpoint eq ""} continue
    if {[get_property $driver direction] ne "output"} continue
    if {[get_property $driver slew_max] <= $slew_limit} continue
    set net_name [get_full_name [get_nets -of_objects $driver]]
    if {[dict exists $split_nets $net_name]} continue
    # A driver whose next stage is far takes a repeater for every load.
    if {[pin_distance $driver $next] > $near_distance} {
      set loads [side_loads $driver ""]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [pin_location $driver] \
        -buffer_name ${output}_buffer_$splits -net_name ${output}_net_$splits
      puts [format "Repeater: %s, %d loads" $driver_name [llength $loads]]
      dict set split_nets $net_name 1
      incr splits
      continue
    }
    set side [side_loads $driver $next]
    if {[llength $side] == 0} continue
    set path_slack [get_property $endpoint slack_max]
    set worst_side [tcl::mathfunc::min {*}[lmap pin $side {get_property $pin slack_max}]]
    if {$worst_side < $path_slack + $buffer_room} {
      puts [format "Load split: %s left, side loads at %.3f ns, path at %.3f ns" $driver_name $worst_side $path_slack]
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $side -location [pin_location $driver] \
      -buffer_name ${output}_buffer_$splits -net_name ${output}_net_$splits
    puts [format "Load split: %s, %d side loads at %.3f ns, path at %.3f ns" $driver_name [llength $side] $worst_side $path_slack]
    dict set split_nets $net_name 1
    incr splits
  }
  if {$splits == $round_splits} break
}
puts "Load splits: $splits"

# EARLIER LAUNCH
# A register that launches a path under 0.3 ns, and has time to spare at its
# D pin, takes its clock from the net ahead of its
# leaf buffer, where that net has room under the fanout limit of 8, or else
# from the net ahead of that, and the same again in a second round. In r22 the LMS operand registers
# of pair 3 launched every short path with over 3 ns to spare at D, and one
# tree stage ahead gave 0.15 ns.
set launch_margin 0.3
set launch_d_slack 1.0
set launches 0

for {set round 0} {$round < 2} {incr round} {
  set launch_registers [lsort -unique [lmap stage [short_stages $launch_margin] {
    set name [lindex $stage 0]
    if {![string match */CLK $name]} continue
    string range $name 0 end-4
  }]]
  foreach register $launch_registers {
    set d [get_pins -quiet $register/D]
    set q [get_pins -quiet $register/Q]
    if {$d eq "" || $q eq ""} continue
    if {[get_property $d slack_max] < $launch_d_slack} continue
    set clock_pin [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} continue
    set parent [[$leaf_driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    if {[llength [$parent getITerms]] > 8} {
      set parent_driver ""
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} { set parent_driver [$iterm getInst] }
      }
      if {$parent_driver eq "" || [$parent_driver findITerm A] eq "NULL"} continue
      set parent [[$parent_driver findITerm A] getNet]
      if {$parent eq "NULL" || [llength [$parent getITerms]] > 8} continue
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "Earlier launch: $register from [$leaf getName] to [$parent getName]"
    incr launches
  }
}
puts "Earlier launches: $launches"

# HOLD
# An earlier launch shortens hold into other registers: the operand
# registers had 0.16 to 0.26 ns there in r22. Hold is repaired again, with
# delay cells, to the ECO passes' margin.
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5

legalize_eco
lassign [reroute_eco $build/reports/$input.drc.rpt] changed rerouted
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]

save_stage $output

# FIGURES
report_stage $output 0
set markers [count_markers $build/reports/$output.drc.rpt]
set metrics [open $build/reports/$output.metrics a]
puts $metrics "clock_buffers_sized $clock_buffers_sized"
puts $metrics "cells_sized $sized"
puts $metrics "load_splits $splits"
puts $metrics "earlier_launches $launches"
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc $markers"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
