source scripts/idle_power.common.tcl

set window $::env(WINDOW)

# DESIGN
read_flat_chip typ
read_sdc constraints/mahlab_rx.func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
lassign [annotate_activity [read_activity_table $::env(ACTIVITY)] ""] annotated drivers
report_activity_annotation

# POWER
# Standard cells are the sequential, combinational and clock groups of
# design_power, whose groups are total, sequential, combinational, clock,
# macro and pad, each as internal, switching, leakage and total.
report_power
set groups [sta::design_power [sta::cmd_scene]]
set cell_power [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]

set cells 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && ![string match sg13g2_IOPad* [get_property $cell ref_name]] && ![get_property $cell is_macro]} {
    incr cells
  }
}

set result [open $::env(RESULT).new w]
puts $result [format "%s chip cells %d nets %d annotated %d power_mw %.4f" $window $cells $drivers $annotated [expr {$cell_power * 1000.0}]]
close $result
file rename -force $::env(RESULT).new $::env(RESULT)
