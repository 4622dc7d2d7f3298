# Failing setup endpoints of a routed partition at the slow corner, by the
# units of their start and end points, with the worst path's slack of each.
set database $::env(DATABASE)
set spef $::env(SPEF)
set count $::env(PATHS)
source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl

foreach path [list $database $spef] {
  if {![file exists $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
read_libraries slow
read_db $database
read_sdc constraints/rx_dsp.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

proc unit {name} {
  if {[regexp {^(u_[a-z_]+)[/.]} $name -> unit]} {
    return $unit
  }
  regexp {^([a-z_]+)} $name -> unit
  return "($unit)"
}

set endpoints [dict create]
set worst [dict create]
set total 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
  set key [format "%-16s %-16s" [unit [get_full_name [get_property $path startpoint]]] [unit [get_full_name [get_property $path endpoint]]]]
  set slack [get_property $path slack]
  dict incr endpoints $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
  incr total
}
puts [format "%-16s %-16s %9s %10s" start end endpoints "worst ns"]
foreach key [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $worst]] {
  puts [format "%s %9d %10.3f" $key [dict get $endpoints $key] [dict get $worst $key]]
}
puts "failing endpoints: $total (of at most $count read), worst [format %.3f [sta::worst_slack -max]] ns"
