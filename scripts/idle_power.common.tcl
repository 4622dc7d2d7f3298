source flow/lib/libraries.tcl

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
  set files [list build/mahlab_rx/finish.v build/mahlab_rx/mahlab_rx_$corner.spef build/rx_dsp/finish.v build/rx_dsp/rx_dsp_$corner.spef]
  foreach file $files {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }

  foreach lib [liberty_files $corner 1] {
    read_liberty $lib
  }

  # The partition's netlist defines rx_dsp, so the top links flat through it.
  read_verilog build/rx_dsp/finish.v
  read_verilog build/mahlab_rx/finish.v
  link_design mahlab_rx

  read_spef build/mahlab_rx/mahlab_rx_$corner.spef
  read_spef -path u_rx_dsp build/rx_dsp/rx_dsp_$corner.spef

  rename ::get_pins {}
  rename ::sta::get_pins ::sta::get_pins_by_name
  interp alias {} ::sta::get_pins {} get_pins_across_divider
  interp alias {} ::get_pins {} get_pins_across_divider
}

# ACTIVITY
# The table holds one line for each bit of the chip's RTL signals, named from
# the chip top with dots: name, toggles per ns, fraction of time high. Flops
# keep their RTL register names in the netlists, so a flop's outputs take the
# activity of its register bit. Kit cells that the RTL instantiates (clock
# gates, clock muxes, pads, SRAMs) keep instance and pin names. Every other
# net is left to OpenSTA's propagation from these and the inputs.
proc read_activity_table {file} {
  set activity [dict create]
  set stream [open $file]
  gets $stream header
  if {![regexp {^window_ns [0-9.]+$} $header]} {
    error "$file: no window line"
  }
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 3} {
      error "$file: unparsed line: $line"
    }
    dict set activity {*}$line
  }
  close $stream
  if {[dict size $activity] == 0} {
    error "$file: empty"
  }
  return $activity
}

proc activity_name {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_[A-Z0-9_]*$} $name {} name
  return [string map {/ .} $name]
}

proc annotate_pin {pin density duty} {
  sta::set_power_pin_activity $pin [expr {$density / [sta::time_ui_sta 1.0]}] $duty
}

# Annotate the leaf cells' output pins and the input ports of the linked
# design, whose instances are named below prefix in the table. Returns the
# count of annotated nets and of all nets with a driver.
proc annotate_activity {activity prefix} {
  set annotated 0
  set drivers 0

  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    incr drivers
    set key [activity_name $prefix[get_full_name $port]]
    if {[dict exists $activity $key] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
      lassign [dict get $activity $key] density duty
      sta::set_power_input_port_activity $port [expr {$density / [sta::time_ui_sta 1.0]}] $duty
      incr annotated
    }
  }

  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set instance [activity_name $prefix[get_full_name $cell]]
    set register [dict exists $activity $instance]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      incr drivers
      set port [get_property $pin lib_pin_name]
      if {$register && $port eq "Q"} {
        lassign [dict get $activity $instance] density duty
      } elseif {$register && $port eq "Q_N"} {
        lassign [dict get $activity $instance] density duty
        set duty [expr {1.0 - $duty}]
      } elseif {[dict exists $activity $instance.$port]} {
        lassign [dict get $activity $instance.$port] density duty
      } else {
        continue
      }
      annotate_pin $pin $density $duty
      incr annotated
    }
  }
  return [list $annotated $drivers]
}
