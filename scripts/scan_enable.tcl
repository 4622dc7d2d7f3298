set level $::env(LEVEL)
set mode $::env(MODE)
set checked_build [expr {[info exists ::env(CHECKED_BUILD)] && $::env(CHECKED_BUILD) ne "" ? $::env(CHECKED_BUILD) : "build"}]
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "$checked_build/$level/finish.odb"}]
set result_file $::env(RESULT)
set item "$level $mode"

set result [open $result_file w]

proc result {line} {
  global result
  puts $result $line
  puts $line
}

proc fail {message} {
  global result item
  result "$item: $message"
  result "FAIL $item"
  close $result
  exit 1
}

# INPUTS
set sdc_file constraints/$level.$mode.sdc
foreach path [list flow/$level/setup.tcl $db_file $sdc_file] {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

source flow/$level/setup.tcl
set extra_lefs [lmap lef $extra_lefs {regsub {^build/} $lef $checked_build/}]
set extra_libs [lmap lib $extra_libs {regsub {^build/} $lib $checked_build/}]
read_libraries slow
read_db $db_file
read_sdc $sdc_file

# SCAN ENABLE
# The mode holds scan_en by case analysis. Every scan flop's SCE must read
# the same constant, since the exceptions on scan data inputs in func and
# bist rest on SCE being 0 there.
set enable [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$enable ni {0 1}} {
  fail "scan_en reads '$enable', not a constant"
}

set flops 0
set wrong 0
foreach pin [get_pins -hierarchical */SCE] {
  if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  incr flops
  set value [sta::pin_sim_logic_value $pin]
  if {$value ne $enable} {
    incr wrong
    if {$wrong <= 10} {
      result "$item: [get_full_name $pin] reads '$value' with scan_en at $enable"
    }
  }
}
if {$flops == 0} {
  fail "no scan flops in $db_file"
}
if {$wrong > 0} {
  fail "$wrong of $flops scan enables differ from scan_en"
}
result "$item: $flops scan enables read $enable"
result "PASS $item"
close $result
