source scripts/idle_power.common.tcl

set level $::env(LEVEL)
set window $::env(WINDOW)

# DESIGN
# The level's final netlist with its typical-corner SPEF. The top sees the
# partition through its timing view, which carries no power.
set netlist $checked_build/$level/finish.v
set spef $checked_build/$level/${level}_typ.spef
set sdc constraints/$level.func.sdc
foreach file [list $netlist $spef $sdc $::env(ACTIVITY)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
set with_pads [expr {$level eq "mahlab_rx"}]
foreach lib [liberty_files typ $with_pads] {
  read_liberty $lib
}
if {$level eq "mahlab_rx"} {
  read_liberty $checked_build/rx_dsp/rx_dsp_typ.lib
}
read_verilog $netlist
link_design $level
read_spef $spef
use_divider_patterns
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock_cells [remove_clocks]

# ACTIVITY
lassign [annotate_activity [read_activity_table $::env(ACTIVITY) $level]] annotated pins

# POWER
proc standard_cell {cell} {
  return [expr {![string match sg13g2_IOPad* [get_property $cell ref_name]] && ![get_property $cell is_macro]}]
}

# Groups of design_power: total, sequential, combinational, clock, macro and
# pad, each as internal, switching, leakage and total. With the clocks
# removed the clock network counts as combinational, so its own figure is
# the sum over its cells. Standard cells are the first three groups.
set groups [sta::design_power [sta::cmd_scene]]
set cell_power [expr {([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]) * 1000.0}]
set clock_standard_cells {}
foreach cell $clock_cells {
  if {[standard_cell $cell]} {
    lappend clock_standard_cells $cell
  }
}
set clock_power [expr {[instances_power $clock_standard_cells] * 1000.0}]
set macro_power [expr {[lindex $groups 19] * 1000.0}]
set pad_power [expr {[lindex $groups 23] * 1000.0}]
report_power

set cells 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [standard_cell $cell]} {
    incr cells
  }
}

set result [open $::env(RESULT).new w]
puts $result [format "%s %s cells %d pins %d annotated %d cell_mw %.4f clock_mw %.4f macro_mw %.4f pad_mw %.4f" \
  $window $level $cells $pins $annotated $cell_power $clock_power $macro_power $pad_power]
close $result
file rename -force $::env(RESULT).new $::env(RESULT)
