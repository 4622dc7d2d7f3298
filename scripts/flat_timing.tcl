source flow/lib/libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/mahlab_rx.$mode.sdc"}]
set top_dir build/mahlab_rx
set partition_dir build/rx_dsp

# An input that is missing or reads with errors stops the session, so its
# result file never appears and the summary fails.
foreach file [list $top_dir/finish.v $top_dir/mahlab_rx.spef $partition_dir/finish.v $partition_dir/rx_dsp.spef $sdc_file] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# LIBRARIES
foreach lib [liberty_files $corner 1] {
  read_liberty $lib
}

# NETLISTS
# The partition's netlist defines rx_dsp, so the top links flat through it.
read_verilog $partition_dir/finish.v
read_verilog $top_dir/finish.v
link_design mahlab_rx

# PARASITICS
read_spef $top_dir/mahlab_rx.spef
read_spef -path u_rx_dsp $partition_dir/rx_dsp.spef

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
# The SDCs match the top's flattened names with ? for the hierarchy divider,
# which the database network keeps bare. The Verilog reader keeps it escaped
# as \/, two characters, so here each ? is also tried as \/.
proc divider_variants {pattern} {
  set variants {{}}
  foreach char [split $pattern {}] {
    set next {}
    foreach variant $variants {
      lappend next $variant$char
      if {$char eq "?"} {
        lappend next "$variant\\/"
      }
    }
    set variants $next
  }
  return $variants
}

proc get_pins_across_divider {args} {
  set patterns [lindex $args end]
  if {[string first ? $patterns] < 0 || [string index $patterns 0] eq "-"} {
    return [sta::get_pins_by_name {*}$args]
  }
  set expanded {}
  foreach pattern $patterns {
    lappend expanded {*}[divider_variants $pattern]
  }
  # get_pins takes its patterns as a string and undoes one level of backslashes.
  set found [sta::get_pins_by_name -quiet {*}[lrange $args 0 end-1] [join $expanded]]
  if {$found eq {}} {
    return [sta::get_pins_by_name {*}$args]
  }
  return $found
}

rename ::get_pins {}
rename ::sta::get_pins ::sta::get_pins_by_name
interp alias {} ::sta::get_pins {} get_pins_across_divider
interp alias {} ::get_pins {} get_pins_across_divider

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
