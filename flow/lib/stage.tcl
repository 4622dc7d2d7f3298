source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/place.tcl

# Stage databases and reports live under build/<level>/
proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(SDC_FILE)
  avoid_cells
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Cells that count toward the size target: no buffers, delay cells or ties,
# and no fill, pads or macros
proc counted_cells {} {
  set count 0
  set area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^sg13g2_(buf|dlygate|tiehi|tielo|fill|decap|antenna)} $name]} continue
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^sg13g2_s?df} $name]} {
      incr flops
    }
  }
  return [list $count $area $flops]
}

# Write the figures of a stage: one "key value" line each, read by the run
# table. Timing means little before placement, so it is left to placed stages.
proc report_stage {name {timing 1}} {
  global build
  file mkdir $build/reports
  set block [ord::get_db_block]

  set core_area [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK* { set macro_area [expr {$macro_area + $area}] }
      CORE* {
        if {![string match sg13g2_fill* [$master getName]]} {
          set cell_area [expr {$cell_area + $area}]
          incr instances
        }
      }
    }
  }
  lassign [counted_cells] counted counted_area flops

  set metrics [open $build/reports/$name.metrics w]
  puts $metrics "stage $name"
  puts $metrics "instances $instances"
  puts $metrics "counted_cells $counted"
  puts $metrics "counted_area_um2 [format %.0f $counted_area]"
  puts $metrics "flops $flops"
  puts $metrics "cell_area_um2 [format %.0f $cell_area]"
  puts $metrics "macro_area_um2 [format %.0f $macro_area]"
  puts $metrics "core_area_um2 [format %.0f $core_area]"
  puts $metrics "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  if {$timing} {
    puts $metrics "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $metrics "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
    puts $metrics "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  }
  close $metrics

  report_design_area
  if {$timing} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/$name.hold.rpt
    report_worst_slack -max
    report_tns
  }
}

# Global route with congestion allowed, and add its total overflow to a
# stage's figures
proc route_congestion {name} {
  global build
  tee -variable report [list global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/$name.congestion.rpt]
  if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $report -> overflow]} {
    error "no congestion total in the global route's report"
  }
  set metrics [open $build/reports/$name.metrics a]
  puts $metrics "overflow $overflow"
  close $metrics
}
