set level $::env(LEVEL)
set chain_count 8
read_db $::env(DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

proc is_sequential {inst} {
  return [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [master_of $inst]]
}

# Output pin of a cell that drives the net, or the port that drives it
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm $bterm]
    }
  }
  return {}
}

# CLOCK ROOTS
# The clock gate, mux, pad or port that a clock pin's tree leads back to,
# and whether the tree inverts it
set clock_roots [dict create]

proc clock_root {net} {
  global clock_roots
  set net_name [$net getName]
  if {[dict exists $clock_roots $net_name]} {
    return [dict get $clock_roots $net_name]
  }
  set root $net_name
  set inverted 0
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq ""} break
    lassign $source kind term
    if {$kind eq "bterm"} {
      set root [$term getName]
      break
    }
    set inst [$term getInst]
    if {![is_buffer $inst]} {
      set root [string map {\\ {}} [$inst getName]]
      break
    }
    if {[string match sg13g2_inv* [master_of $inst]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set clock_roots $net_name [list $root $inverted]
  return [list $root $inverted]
}

# Element of a chain: kind, instance, clock root and the clock's active
# edge (a flop's capture, a lockup latch's transparent phase)
proc element {kind inst clock_pin} {
  lassign [clock_root [[$inst findITerm $clock_pin] getNet]] root inverted
  if {$kind eq "flop"} {
    set edge [expr {$inverted ? "fall" : "rise"}]
  } else {
    set edge [expr {$inverted ? "high" : "low"}]
  }
  return [list $kind [string map {\\ {}} [$inst getName]] $root $edge]
}

# WALK BACK
# From the net that leaves a segment, back through flops (Q from SCD), lockup
# latches (Q from D) and the buffers, inverters and delay cells that repair
# added, to the port, or at the top to the first other cell. Returns the
# elements in shift order, the inversions from the first element on, those
# ahead of it, and where the walk stopped.
proc walk_back {net} {
  set elements {}
  set inversions 0
  set ahead 0
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      return [list $elements $inversions $ahead [list undriven [$net getName]]]
    }
    lassign $source kind term
    if {$kind eq "bterm"} {
      return [list $elements $inversions $ahead [list port [$term getName]]]
    }
    set inst [$term getInst]
    set master [master_of $inst]
    if {[regexp {^sg13g2_sdf} $master] && [[$term getMTerm] getName] eq "Q"} {
      set elements [linsert $elements 0 [element flop $inst CLK]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_dllrq} $master]} {
      set elements [linsert $elements 0 [element lockup $inst GATE_N]]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_buffer $inst]} {
      if {[string match sg13g2_inv* $master]} {
        incr ahead
      }
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} continue
    } else {
      return [list $elements $inversions $ahead [list cell [$inst getName] $master]]
    }
    if {$net eq "NULL"} {
      return [list $elements $inversions $ahead [list undriven [$inst getName]]]
    }
    set inversions [expr {$inversions + $ahead}]
    set ahead 0
    if {[llength $elements] > 100000} {
      return [list $elements $inversions $ahead [list loop ""]]
    }
  }
}

# PADS
# The chip ports that reach a net through pads and a few cells of logic,
# backwards to the inputs or forwards to the outputs; buffers are not counted
proc pad_port {inst} {
  set pad_net [[$inst findITerm pad] getNet]
  if {$pad_net ne "NULL"} {
    foreach bterm [$pad_net getBTerms] {
      return [$bterm getName]
    }
  }
  return ""
}

proc ports_behind {net depth} {
  set source [driver $net]
  if {$source eq "" || $depth == 0} {
    return {}
  }
  lassign $source kind term
  if {$kind eq "bterm"} {
    return [list [$term getName]]
  }
  set inst [$term getInst]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    return [list [pad_port $inst]]
  }
  if {[is_sequential $inst]} {
    return {}
  }
  set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
  set ports {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend ports {*}[ports_behind [$iterm getNet] $next]
    }
  }
  return [lsort -unique $ports]
}

proc ports_ahead {net depth} {
  if {$depth == 0} {
    return {}
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      lappend ports [pad_port $inst]
      continue
    }
    if {[is_sequential $inst] || [[$inst getMaster] isBlock]} continue
    set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
    foreach out [$inst getITerms] {
      if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend ports {*}[ports_ahead [$out getNet] $next]
      }
    }
  }
  return [lsort -unique $ports]
}

# FIGURES
proc count_kind {elements kind} {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq $kind} {
      incr count
    }
  }
  return $count
}

# Shift cycles from scan in to scan out, in half periods between captures:
# a falling-edge flop after a rising-edge one captures half a period later,
# and so does a rising-edge flop after a falling-edge one.
proc shift_cycles {elements} {
  set half_periods 0
  set previous ""
  foreach element $elements {
    lassign $element kind name root edge
    if {$kind ne "flop"} continue
    if {$previous ne ""} {
      incr half_periods [expr {$edge eq $previous ? 2 : 1}]
    }
    set previous $edge
  }
  return [expr {$half_periods / 2 + 1}]
}

# Runs of flops behind one clock root and edge, with the lockup latches
# between them
proc clock_runs {elements} {
  set runs {}
  set current ""
  foreach element $elements {
    lassign $element kind name root edge
    if {$kind ne "flop"} {
      lappend runs lockup
      set current ""
      continue
    }
    if {"$root $edge" ne $current} {
      lappend runs [list $root $edge 0]
      set current "$root $edge"
    }
    lset runs end 2 [expr {[lindex $runs end 2] + 1}]
  }
  set words {}
  foreach run $runs {
    if {$run eq "lockup"} {
      lappend words lockup
    } else {
      lassign $run root edge count
      lappend words "$count on $root ([expr {$edge eq "rise" ? "rising" : "falling"}])"
    }
  }
  return [join $words ", "]
}

# PARTITION CHAINS
# scan_in[i] through the chain to scan_out[i]
set chains [dict create]
if {$level eq "rx_dsp"} {
  for {set i 0} {$i < $chain_count} {incr i} {
    set out [$block findBTerm "scan_out\[$i\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      fail "scan_out\[$i\] is missing or unconnected"
      continue
    }
    lassign [walk_back [$out getNet]] elements inversions ahead stop
    if {$stop ne [list port "scan_in\[$i\]"]} {
      fail "chain $i does not start at scan_in\[$i\]: the walk back stops at $stop"
    }
    if {($inversions + $ahead) % 2} {
      fail "chain $i inverts its data"
    }
    dict set chains $i $elements
    puts [format "chain %d: %d flops, %d lockup latches, %d shift cycles" \
      $i [count_kind $elements flop] [count_kind $elements lockup] [shift_cycles $elements]]
    puts "  order: [clock_runs $elements]"
  }
}

# CHIP CHAINS
# The top's segment runs from the test gate behind fe_data[i] to the
# partition's scan_in[i]. The partition's segment, read from its own
# listing, continues to scan_out[i] and the scan-out mux of fr_data[i].
if {$level eq "mahlab_rx"} {
  set partition ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [master_of $inst] eq "rx_dsp"} {
      set partition $inst
    }
  }
  if {$partition eq ""} {
    fail "no rx_dsp instance in the top"
  }
  set partition_chains [dict create]
  if {[info exists ::env(PARTITION_CHAINS)] && [file readable $::env(PARTITION_CHAINS)]} {
    set listing [open $::env(PARTITION_CHAINS)]
    foreach line [split [read $listing] "\n"] {
      if {$line eq "" || [string match "#*" $line]} continue
      lassign [split $line "\t"] chain position kind name root edge
      dict lappend partition_chains $chain [list $kind [$partition getName]/$name [$partition getName]/$root $edge]
    }
    close $listing
  } else {
    fail "no listing of the partition's chains (PARTITION_CHAINS)"
  }
  for {set i 0} {$i < $chain_count && $partition ne ""} {incr i} {
    lassign [walk_back [[$partition findITerm "scan_in\[$i\]"] getNet]] elements inversions ahead stop
    if {[lindex $stop 0] ne "cell"} {
      fail "chain $i: the top's segment starts at $stop, not at a test gate"
      continue
    }
    set scan_in {}
    foreach iterm [[$block findInst [lindex $stop 1]] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend scan_in {*}[ports_behind [$iterm getNet] 3]
      }
    }
    set scan_in [lsearch -all -inline -glob $scan_in {fe_data*}]
    if {$scan_in ne [list "fe_data\[$i\]"]} {
      fail "chain $i: scan input pads {$scan_in}, expected fe_data\[$i\]"
    }
    set scan_out [lsearch -all -inline -glob [ports_ahead [[$partition findITerm "scan_out\[$i\]"] getNet] 3] {fr_data*}]
    if {$scan_out ne [list "fr_data\[$i\]"]} {
      fail "chain $i: scan output pads {$scan_out}, expected fr_data\[$i\]"
    }
    if {$inversions % 2} {
      fail "chain $i inverts its data in the top's segment"
    }
    if {![dict exists $partition_chains $i]} {
      fail "chain $i is not in the partition's listing"
      continue
    }
    set inner [dict get $partition_chains $i]
    set whole [concat $elements $inner]
    dict set chains $i $whole
    puts [format "chain %d: %s to %s; top %d flops, %d lockup latches; rx_dsp %d flops, %d lockup latches; %d flops, %d shift cycles" \
      $i [join $scan_in] [join $scan_out] [count_kind $elements flop] [count_kind $elements lockup] \
      [count_kind $inner flop] [count_kind $inner lockup] [count_kind $whole flop] [shift_cycles $whole]]
    puts "  order: [clock_runs $whole]"
  }
}

# LISTING
# One line for each flop and lockup latch in shift order, scan in first
set listing [open $::env(OUT) w]
puts $listing "# chain\tposition\tkind\tinstance\tclock root\tedge"
dict for {chain elements} $chains {
  set position 0
  foreach element $elements {
    puts $listing [join [concat $chain $position $element] "\t"]
    incr position
  }
}
close $listing

if {[dict size $chains] != $chain_count} {
  fail "[dict size $chains] of $chain_count chains traced"
}
if {$failures > 0} {
  puts "FAIL scan chains of $level: $failures failures"
  exit 1
}
set cycles {}
dict for {chain elements} $chains {
  lappend cycles [shift_cycles $elements]
}
puts "PASS scan chains of $level: $chain_count chains, [tcl::mathfunc::min {*}$cycles] to [tcl::mathfunc::max {*}$cycles] shift cycles"
