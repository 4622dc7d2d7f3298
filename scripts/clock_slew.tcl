set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set result_file $::env(RESULT)
set item "$level $corner $mode"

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
# The finished layout is read with its extracted parasitics; an earlier
# stage, such as the clock tree's, with the placement estimate.
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "finish"}]
set sdc_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
# CHECKED_BUILD names a build folder other than the project's own, with the
# same rx_dsp and mahlab_rx entries.
set checked_build [expr {[info exists ::env(CHECKED_BUILD)] && $::env(CHECKED_BUILD) ne "" ? $::env(CHECKED_BUILD) : "build"}]
set spef_file $checked_build/$level/${level}_$corner.spef
set inputs [list flow/$level/setup.tcl $checked_build/$level/$stage.odb $sdc_file]
if {$stage eq "finish"} {
  lappend inputs $spef_file
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

source flow/$level/setup.tcl
source flow/lib/backend.tcl
set extra_libs [lmap lib $extra_libs {regsub {^build/} $lib $checked_build/}]

read_corners $corner
read_db $checked_build/$level/$stage.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$stage eq "finish"} {
  read_spef $spef_file
} else {
  set_corner_rc
  estimate_parasitics -placement
  result "$item: $stage stage, placement estimate"
}

# LIMIT
# set_max_transition binds clock paths unless it names -data_path. We take
# the tightest such value in the mode's SDC and the files that it sources,
# whatever object it names.
proc sdc_clock_limits {file} {
  set limits {}
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      if {![file exists $sourced]} continue
      lappend limits {*}[sdc_clock_limits $sourced]
    }
    if {![regexp {^\s*set_max_transition\s} $line] || [string match *-data_path* $line]} continue
    regsub -all {\[[^\]]*\]} $line {} bare
    set values [regexp -all -inline {\s[0-9]*\.?[0-9]+(?=\s|$)} $bare]
    if {[llength $values] != 1} {
      fail "unparsed line in $file: $line"
    }
    lappend limits [expr {[string trim [lindex $values 0]] * 1000.0}]
  }
  close $text
  return $limits
}

# The bar is the SDC's clock-path limit. A level's locked limits can only
# tighten it.
set locked_ps {}
foreach file [list signoff/$level.limits.toml signoff/$level.toml] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*clock_slew_ps\s*=} $line]} {
      if {![regexp {^\s*clock_slew_ps\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> value]} {
        fail "unparsed line in $file: $line"
      }
      lappend locked_ps $value
    }
  }
  close $text
}

set sdc_ps [sdc_clock_limits $sdc_file]
if {$sdc_ps eq ""} {
  fail "no clock-path transition limit in $sdc_file"
}
set limit_ps [tcl::mathfunc::min {*}$sdc_ps]
set limit_source "the SDC's clock-path limit"
if {$locked_ps ne "" && [tcl::mathfunc::min {*}$locked_ps] < $limit_ps} {
  set limit_ps [tcl::mathfunc::min {*}$locked_ps]
  set limit_source "the locked clock_slew_ps, tighter than the SDC's clock-path limit"
}

# A limit given to the check can only tighten.
if {[info exists ::env(LIMIT_PS)] && $::env(LIMIT_PS) ne ""} {
  if {![string is double -strict $::env(LIMIT_PS)]} {
    fail "LIMIT_PS is not a number: $::env(LIMIT_PS)"
  }
}
if {[info exists ::env(LIMIT_PS)] && $::env(LIMIT_PS) ne "" && $::env(LIMIT_PS) < $limit_ps} {
  set limit_ps $::env(LIMIT_PS)
  set limit_source "the limit given to the check"
}
result "$item: limit [format %.0f $limit_ps] ps from $limit_source"

# CLOCK PINS
# Every leaf pin that the timer counts in a clock network, with its clock
# muxes and gates set by the mode's case analysis. Ports carry the SDC's
# board model, and at the chip so do the pad pins on the board's side, so
# those are reported and not judged. A clock pad's core pin, the tree's
# source, is judged like any tree pin and counted on a level of its own.
proc on_board_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach other [sta::net_pins $net] {
    if {[$other is_top_level_port]} {
      return 1
    }
  }
  return 0
}

set tree_pins {}
set board_pins {}
set source_pins {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin_error port $port]
  if {[sta::is_clock $pin]} {
    lappend board_pins $pin
  }
}
foreach inst [sta::network_leaf_instances] {
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} continue
    if {$with_pads && [on_board_net $pin]} {
      lappend board_pins $pin
    } elseif {$with_pads && [string match sg13g2_IOPad* [[$inst cell] name]]} {
      lappend source_pins $pin
    } else {
      lappend tree_pins $pin
    }
  }
  $pins finish
}
if {[llength $tree_pins] == 0} {
  fail "no clock-tree pins found"
}

# PARASITICS
# A clock net without parasitics would show the slew of a bare pin load.
# Only the board's nets at the chip have none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
set inside_pins [concat $tree_pins $source_pins]
if {!$with_pads} {
  lappend inside_pins {*}$board_pins
}
foreach pin $inside_pins {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} continue
  if {[dict exists $unannotated [get_full_name $pin]]} {
    fail "clock net [get_full_name $net] has no parasitics from $spef_file"
  }
}

# SLEWS
proc slew_ps {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  return [expr {$slew * 1000.0}]
}

set slews {}
foreach pin [concat $source_pins $tree_pins] {
  lappend slews [list [get_full_name $pin] [slew_ps $pin]]
}
set slews [lsort -real -decreasing -index 1 $slews]

set over 0
set listing [open [file rootname $result_file].pins w]
foreach entry $slews {
  lassign $entry name slew
  if {$slew > $limit_ps} {
    incr over
    puts $listing [format "%-60s %7.1f ps" $name $slew]
  }
}
close $listing

# LEVELS
# Each pin by its place in the tree: the clock pins of registers, latches
# and macros; the inputs of leaf cells, which drive such pins; every other
# buffer, gate or mux pin above them; and the clock pads' core pins.
proc is_sink {master} {
  return [expr {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dl|sdf)} [$master getName]]}]
}

proc pin_level {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return upper
  }
  if {[is_sink [[$iterm getInst] getMaster]]} {
    return sink
  }
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [is_sink [[$load getInst] getMaster]]} {
        return leaf
      }
    }
  }
  return upper
}

set levels [dict create sink {0 0 0} leaf {0 0 0} upper {0 0 0} source {0 0 0}]
foreach pin [concat $source_pins $tree_pins] {
  set pin_slew [slew_ps $pin]
  set level [expr {$pin in $source_pins ? "source" : [pin_level $pin]}]
  lassign [dict get $levels $level] level_pins level_over level_worst
  dict set levels $level [list [incr level_pins] [expr {$level_over + ($pin_slew > $limit_ps)}] \
    [expr {max($level_worst, $pin_slew)}]]
}
set parts {}
dict for {level_name figures} $levels {
  lassign $figures level_pins level_over level_worst
  lappend parts [format "%s %d of %d over, worst %.0f ps" $level_name $level_over $level_pins $level_worst]
}
result "$item: by level: [join $parts {; }]"

lassign [lindex $slews 0] worst_pin worst_ps
result [format "%s: worst %.0f ps at %s, %d of %d clock-tree pins over" $item $worst_ps $worst_pin $over [llength $slews]]

if {[llength $board_pins] > 0} {
  set board_slews {}
  foreach pin $board_pins {
    lappend board_slews [list [get_full_name $pin] [slew_ps $pin]]
  }
  lassign [lindex [lsort -real -decreasing -index 1 $board_slews] 0] name slew
  set count [llength $board_pins]
  result [format "%s: %d %s at ports or on the board's side of a pad not judged, worst %.0f ps at %s" \
    $item $count [expr {$count == 1 ? "pin" : "pins"}] $slew $name]
}

if {$over > 0} {
  result "FAIL $item"
  close $result
  exit 1
}
result "PASS $item"
close $result
