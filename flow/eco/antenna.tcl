source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_eco $input

# ANTENNAS
# The repair pass routes with one round of the router's diodes, which in
# r21 left eco_net_isolate_307 at a Metal3 ratio of 289 against 200 on
# eco_u_dsp_regs__2648_/A1. A diode goes beside each gate pin that the
# check still finds, on that pin's net, and only those nets are routed
# again; the released nets keep their wires.
set report_file $build/reports/$input.antenna_check.rpt
set violations [check_antennas -report_file $report_file]
puts "Antenna nets before: $violations"

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set net {}
set pin {}
set report [open $report_file]
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin {}
  } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
    set pin [list $inst_name $pin_name]
  } elseif {[string match *(VIOLATED)* $line] && $pin ne {}} {
    set gate [$block findInst [lindex $pin 0]]
    if {$gate eq "NULL"} {
      error "no cell [lindex $pin 0] from the antenna report"
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
    [$diode findITerm A] connect [[$gate findITerm [lindex $pin 1]] getNet]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    puts "Diode eco_antenna_$diodes on $net at [join $pin /]"
    incr diodes
    set pin {}
  }
}
close $report
if {$violations > 0 && $diodes == 0} {
  error "antenna report names no violated pin: $report_file"
}

legalize_eco
lassign [reroute_eco $build/reports/$input.drc.rpt] changed rerouted
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]
save_stage $output

# FIGURES
report_stage $output 0
set metrics [open $build/reports/$output.metrics a]
puts $metrics "antenna_nets_before $violations"
puts $metrics "diodes_added $diodes"
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc [count_markers $build/reports/$output.drc.rpt]"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
