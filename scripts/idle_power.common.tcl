source flow/lib/libraries.tcl

# CHECKED_BUILD names a build folder other than the project's own, with the
# same rx_dsp and mahlab_rx entries.
set checked_build [expr {[info exists ::env(CHECKED_BUILD)] && $::env(CHECKED_BUILD) ne "" ? $::env(CHECKED_BUILD) : "build"}]

# FLAT CHIP
# The SDCs match the top's flattened names with ? for the hierarchy divider,
# which the database network keeps bare. The Verilog reader keeps it escaped
# as \/, two characters, so in a Verilog session each ? is also tried as \/.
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
  if {[string first ? $patterns] < 0} {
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

# Read both final netlists and their SPEF, linked flat under mahlab_rx, with
# one corner's Liberty. An input that is missing stops the session.
proc read_flat_chip {corner} {
  global checked_build
  set files [list $checked_build/mahlab_rx/finish.v $checked_build/mahlab_rx/mahlab_rx_$corner.spef \
    $checked_build/rx_dsp/finish.v $checked_build/rx_dsp/rx_dsp_$corner.spef]
  foreach file $files {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }

  foreach lib [liberty_files $corner 1] {
    read_liberty $lib
  }

  # The partition's netlist defines rx_dsp, so the top links flat through it.
  read_verilog $checked_build/rx_dsp/finish.v
  read_verilog $checked_build/mahlab_rx/finish.v
  link_design mahlab_rx

  read_spef $checked_build/mahlab_rx/mahlab_rx_$corner.spef
  read_spef -path u_rx_dsp $checked_build/rx_dsp/rx_dsp_$corner.spef

  use_divider_patterns
}

# Let the SDCs' ? patterns match the Verilog reader's escaped names
proc use_divider_patterns {} {
  rename ::get_pins {}
  rename ::sta::get_pins ::sta::get_pins_by_name
  interp alias {} ::sta::get_pins {} get_pins_across_divider
  interp alias {} ::get_pins {} get_pins_across_divider
}

# ACTIVITY
# The table holds one line for each pin of a netlist's cells, as the
# gate-level run of the workload dumped it: level, instance, pin, toggles
# per ns and fraction of time high. Only the lines of one level are read.
proc read_activity_table {file level} {
  set activity [dict create]
  set stream [open $file]
  gets $stream header
  if {![regexp {^window_ns [0-9.]+$} $header]} {
    error "$file: no window line"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$file: unparsed line: $line"
    }
    lassign $fields table_level instance pin density duty
    if {$table_level eq $level} {
      dict set activity $instance/$pin [list $density $duty]
    }
  }
  close $stream
  if {[dict size $activity] == 0} {
    error "$file: no pins of $level"
  }
  return $activity
}

# Annotate every signal pin of the leaf cells. The count of pins follows
# sign-off's bar, every connected signal pin of a cell with a Liberty view,
# clock pins included. Returns the annotated and all such pins.
proc annotate_activity {activity} {
  set annotated 0
  set pins 0
  set time_unit [sta::time_ui_sta 1.0]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"} {
      continue
    }
    set instance [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      set key $instance/[get_property $pin lib_pin_name]
      if {![dict exists $activity $key]} {
        continue
      }
      lassign [dict get $activity $key] density duty
      sta::set_power_pin_activity $pin [expr {$density / $time_unit}] $duty
      incr annotated
    }
  }
  return [list $annotated $pins]
}

# CLOCKS
# With clocks defined, OpenSTA gives every pin of a clock network its clock's
# activity, whatever was annotated, so a gated or stopped clock would count
# as running. The clock network's cells are listed first and the clocks then
# removed; the SDC's loads, drivers and case analysis stay.
proc remove_clocks {} {
  set network [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      if {[sta::is_clock $pin]} {
        dict set network [get_full_name $cell] $cell
        break
      }
    }
  }
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  return [dict values $network]
}

# Total power of some instances, in watts
proc instances_power {cells} {
  set total 0.0
  foreach cell $cells {
    set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return $total
}
