source scripts/idle_power.common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mahlab_rx.$mode.sdc"}]

if {![file readable $sdc_file]} {
  error "missing input $sdc_file"
}
read_flat_chip $corner

# A driver without parasitics is a fault unless it is a chip port, a pad's
# outside pin or the output of a clock tree's dummy load, which has no net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    incr partial
    continue
  }
  if {[string first / $name] < 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter direction==input]] > 0} {
    incr unannotated
  }
}

# CONSTRAINTS
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  error "no timed endpoint"
}
set result [open $::env(RESULT) w]
puts $result "$mode $corner parasitics unannotated $unannotated partial $partial"
foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  set failing [sta::endpoint_violation_count $delay]
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "no $check path"
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $result [format "%s %s %s wns %.3f tns %.3f failing %d endpoints %d from %s to %s" \
    $mode $corner $check [expr {$wns * 1e9}] [expr {$tns * 1e9}] $failing $endpoints $start $end]
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
close $result
