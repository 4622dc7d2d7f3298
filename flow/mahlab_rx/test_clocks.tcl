proc clocked_registers {net {accept {}}} {
  return [lmap iterm [clock_sink_pins $net $accept] {pin_name $iterm}]
}

# A register whose D comes from a pad, through buffers and delay cells
proc fed_by_pad {inst} {
  set input [$inst findITerm D]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set driver [[$input getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return [expr {$driver ne "NULL" && [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]}]
}

# Mean slow-corner arrival of the group's registers minus the others'
proc group_lag {group} {
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} [lindex [::clock_arrival::measure clk_core] 1] {
    set index [expr {[get_full_name $pin] in $group}]
    lset sums $index [expr {[lindex $sums $index] + [dict get $corners slow]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
    error "no registers to compare for the test clock balance"
  }
  return [expr {([lindex $sums 1] / [lindex $counts 1] - [lindex $sums 0] / [lindex $counts 0]) * 1e9}]
}
