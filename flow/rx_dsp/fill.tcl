# METAL FILL
# The chip's fill stops at the partition's outline, so this fill alone lifts
# the 800 um windows over the partition (MFil.h). Routed rows leave only narrow
# gaps, so Metal1 to Metal3 take shapes from 5 um down to 1 um, laid along the
# routing direction, 0.42 um from drawn metal and 0.6 um from other fill.
# density_fill takes a shape's width as its y extent and its height as its x.
# Metal4 and Metal5 take five small shapes, and Metal5 keeps 1.2 um between
# them: with the full set the chip's overall density nears its 60% maximum.
# No TopMetal2 fill: the top's straps cross the partition on that layer.
set fill_started [clock milliseconds]
density_fill -rules [file dirname [info script]]/fill.json
set fill_seconds [expr {([clock milliseconds] - $fill_started) / 1000.0}]

# Fill report
foreach fill [[ord::get_db_block] getFills] {
  set layer [[$fill getTechLayer] getName]
  if {![info exists fill_area($layer)]} {
    set fill_count($layer) 0
    set fill_area($layer) 0
  }
  incr fill_count($layer)
  incr fill_area($layer) [[$fill getRect] area]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $build/reports/fill.rpt w]
foreach layer [lsort [array names fill_area]] {
  puts $report [format "%-10s %8d shapes %10.0f um2" $layer $fill_count($layer) [expr {double($fill_area($layer)) / $dbu / $dbu}]]
}
puts $report [format "filled in %.0f s" $fill_seconds]
close $report
