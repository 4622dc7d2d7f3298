# Routed-database ECO steps that both levels share. A pass starts with
# open_eco, edits the netlist, and ends with legalize_eco, reroute_eco and
# route_eco.

# Each core cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $names]
}

# SESSION
# Every corner is loaded, with the parasitics extracted from the stage
# before; the typical corner too, since some SRAM pins have a tighter slew
# limit there than at the slow corner.
proc open_eco {input} {
  global build min_layer max_layer
  read_corners {slow typ fast}
  set ::clock_tree_built 1
  load_stage $input
  set_corner_rc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_layer-$max_layer
  read_corner_spefs $build/$input.spef
  report_worst_slack -max
  report_worst_slack -min
  start_eco $max_layer
}

# START
# Each cell's master and place and each net's pins are kept, so that only
# new and resized cells move and only the nets that the edits touch lose
# their wires. Every net is then routed globally afresh ahead of the
# incremental session: the guides that a pass saves for the nets it routed
# again can miss pins, and the next pass's setup repair stopped when it
# rebuffered such a net (RSZ-0074 on u_ffe/_15380_, route to 1 of 3 pins,
# r14b and r14d). The detailed wires stay as they are.
proc start_eco {max_layer} {
  remove_fillers
  set ::eco_places [cell_places]
  set ::eco_pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [net_pins $net]
    }
  }
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$max_layer 0.15
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental
}

# LEGAL PLACEMENT
# Cells that the edits left alone are locked, so that only new and resized
# cells move.
proc legalize_eco {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_places $name]
        && [dict get $::eco_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# TOUCHED NETS
# A net loses its wires when its pins changed or one of its cells is new,
# resized or moved, and so do the nets of the router's markers from the
# pass before. The resizer has already taken the wires of the nets whose
# pins it changed. Returns the counts of changed cells and of nets left to
# route.
proc reroute_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc reroute_eco {marker_report} {
  set block [ord::get_db_block]
  set changed_cells [dict create]
  dict for {name state} [cell_places] {
    if {![dict exists $::eco_places $name] || [dict get $::eco_places $name] ne $state} {
      dict set changed_cells $name 1
    }
  }

  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      reroute_wire $net
    }
  }

  if {[file exists $marker_report]} {
    set report [open $marker_report]
    foreach name [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]] {
      set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        reroute_wire $net
      }
    }
    close $report
  }

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "ECO: [dict size $changed_cells] cells new, resized or moved; $unrouted nets to route"
  return [list [dict size $changed_cells] $unrouted]
}

# ROUTING
# The incremental router has stopped with GRT-0228 on the partition; every
# net is then routed globally again, and the untouched wires stay. Antennas
# get one round of diodes. Returns the nets that still break the rule.
proc route_eco {marker_report antenna_report} {
  if {[catch {global_route -end_incremental} message]} {
    puts "Incremental global route stopped: $message"
    global_route -congestion_iterations 30
  }
  set fill {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill
  global_connect
  check_placement
  set route_arguments [list -output_drc $marker_report -droute_end_iter 10 -verbose 1]
  detailed_route {*}$route_arguments

  if {[check_antennas -report_file $antenna_report] > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fill
    global_connect
    check_placement
    detailed_route {*}$route_arguments
  }
  return [check_antennas -report_file $antenna_report]
}

proc count_markers {marker_report} {
  set markers 0
  if {[file exists $marker_report]} {
    set report [open $marker_report]
    set markers [regexp -all -line {violation type:} [read $report]]
    close $report
  }
  return $markers
}
