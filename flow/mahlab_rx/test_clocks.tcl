# Register clock pins behind a clock net, through buffers and inverters
proc clocked_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clocked_registers [$output getNet]]
        }
      }
    } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
      lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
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
