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

# BALANCE DELAY
# One delay cell in series ahead of a clock input, placed on its cell. While
# more than 0.8 ns is missing it is a dlygate4sd3_1 (about 0.57 ns at the
# slow corner, 75 ps of output slew into the next one), and a buf_2 for the
# rest, so that a buffer drives the input: on r17's partition the top's
# balance took 23, 22, 38 and 40 buf_2 in four stacks, and the stacks in
# the east ring sat in the BIST stage's overflow.
proc delay_clock_input {inst pin_name name lead} {
  set block [ord::get_db_block]
  set master [expr {$lead > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
  set input [$inst findITerm $pin_name]
  set source_net [$input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed_net [odb::dbNet_create $block ${name}_out]
  $delayed_net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $source_net
  [$delay findITerm X] connect $delayed_net
  $input connect $delayed_net
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
