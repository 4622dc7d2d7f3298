source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_eco $input

# LOAD SPLITS
# The ECO passes leave a few paths short where a weak cell with no larger
# size drives its next stage and far side loads on one net: in r22 an
# xnor2_1 in the LMS update of pair 3 drove 48 fF at 0.66 ns of slew, and
# u_ffe/g_lms[3].part_high[20] missed setup by 0.277 ns once extracted. The
# resizer's own split fails on extracted parasitics (RSZ-0075). So each
# driver on a path under the margin whose slew is over the limit hands its
# side loads to a buffer of its own beside it.
set endpoint_margin 0.1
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
    if {[get_full_name $pin] ne [get_full_name $next]} {
      lappend loads $pin
    }
  }
  return $loads
}

# The paths are taken down as pin names first, since each slack query that
# follows can update the timing and leave the found paths dangling (a crash
# in r22's first trial).
set stages {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $endpoint_margin -sort_by_slack] {
  set names [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
  for {set i 0} {$i < [llength $names] - 1} {incr i} {
    lappend stages [list [lindex $names $i] [lindex $names [expr {$i + 1}]] [lindex $names end]]
  }
}

# A side load may be on a short path itself, through the same slow driver,
# which the split makes faster; it need only stand no worse than the path.
set split_nets [dict create]
set splits 0
foreach stage $stages {
  lassign $stage driver_name next_name endpoint_name
  set driver [get_pins -quiet $driver_name]
  set next [get_pins -quiet $next_name]
  set endpoint [get_pins -quiet $endpoint_name]
  if {$driver eq "" || $next eq "" || $endpoint eq ""} continue
  if {[get_property $driver direction] ne "output"} continue
  if {[get_property $driver slew_max] <= $slew_limit} continue
  set net_name [get_full_name [get_nets -of_objects $driver]]
  if {[dict exists $split_nets $net_name]} continue
  set side [side_loads $driver $next]
  if {[llength $side] == 0} continue
  set path_slack [get_property $endpoint slack_max]
  set worst_side [tcl::mathfunc::min {*}[lmap pin $side {get_property $pin slack_max}]]
  if {$worst_side < $path_slack} {
    puts [format "Load split: %s left, side loads at %.3f ns, path at %.3f ns" $driver_name $worst_side $path_slack]
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $side -location [pin_location $driver] \
    -buffer_name ${output}_buffer_$splits -net_name ${output}_net_$splits
  puts [format "Load split: %s, %d side loads at %.3f ns, path at %.3f ns" $driver_name [llength $side] $worst_side $path_slack]
  dict set split_nets $net_name 1
  incr splits
}
puts "Load splits: $splits"

legalize_eco
lassign [reroute_eco $build/reports/$input.drc.rpt] changed rerouted
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]

save_stage $output

# FIGURES
report_stage $output 0
set markers [count_markers $build/reports/$output.drc.rpt]
set metrics [open $build/reports/$output.metrics a]
puts $metrics "load_splits $splits"
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc $markers"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
