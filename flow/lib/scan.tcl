# Replace flops by scan flops, keeping out the flops that are dont_touch,
# and drive the new pins: SCE from the scan enable net, SCD from the flop's
# own Q. The Q loop holds each flop in shift until the chains are stitched,
# and loads Q as a chain neighbour would, without adding tie cells.
proc insert_scan_flops {enable_net} {
  scan_replace

  set block [ord::get_db_block]
  set enable [$block findNet $enable_net]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_sdf* [$master getName]]} continue
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    if {[$sce getNet] eq "NULL"} {
      $sce connect $enable
    }
    if {[$scd getNet] eq "NULL"} {
      $scd connect [$q getNet]
    }
    incr count
  }
  puts "Scan flops: $count"
}
