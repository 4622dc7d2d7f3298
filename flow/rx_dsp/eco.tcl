source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/rx_dsp/skew.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_eco $input

# CLOCK PINS ON TRUNK NETS
# The tree builder leaves a few registers on trunk nets that run over a
# millimetre around the SRAM stack: u_tcm_dec/survivor_word[5] read 307 ps
# at typical in r13, against 150 ps. Each flip-flop clock pin over 0.12 ns
# that hangs on a tree buffer joins the nearest leaf of its own gated clock
# that has room. Clock gates stay: in r14 the decoder's gate went onto a
# register leaf, its whole tree ran 1.5 ns late, and port skew read 1.18 ns.
# So do pins behind a useful-skew buffer, whose chain would be left without
# a load (useful_skew_19_2_clock in r14). The pins are found here on the
# extracted parasitics and moved after the repairs, since a trunk net that
# loses a pin loses its parasitics too, and the repairs would then time
# hundreds of registers on a bare wire (r14's first pass).
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc leaf_nets {max_fanout} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    if {[llength [$net getITerms]] > $max_fanout} continue
    lappend leaves [list $net [tree_root $net] {*}[lrange [$driver getAvgXY] 1 2]]
  }
  return $leaves
}

proc slow_clock_pins {max_slew} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin ne {} && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $max_slew} {
      lappend found $clock
    }
  }
  return $found
}

proc move_clock_pins_to_leaves {clocks max_fanout} {
  set leaves [leaf_nets $max_fanout]
  set moved 0
  foreach clock $clocks {
    set inst [$clock getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set root [tree_root [$clock getNet]]
    lassign [$clock getAvgXY] found x y
    set best {}
    set best_distance {}
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] net leaf_root leaf_x leaf_y
      if {$leaf_root ne $root || [llength [$net getITerms]] > $max_fanout} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      puts "No leaf with room for [$inst getName]/CLK"
      continue
    }
    $clock disconnect
    $clock connect $best
    incr moved
  }
  puts "Clock pins moved to a leaf: $moved"
  return $moved
}

set slow_clocks [slow_clock_pins 0.12]

# LATE SKEWED REGISTERS
# The clock tree stage's useful skew put registers up to 0.519 ns after the
# registers' mean at the slow corner on r18's routed partition, over the
# 0.5 ns that sign-off allows a port register, and nearly every register is
# one, since rst_n resets it. Each register over 0.45 ns that a useful-skew
# buffer clocks moves one stage up its chain, and a stage left without a
# load goes. They are found here on the extracted parasitics and moved
# after the repairs, like the clock pins above.
proc late_skewed_pins {limit} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means slow]
  set found {}
  dict for {pin corners} $pins {
    if {([dict get $corners slow] - $mean) * 1e9 <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *skew* [[$driver getInst] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc advance_skewed_pins {pins} {
  set removed 0
  set moved 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set stage [[$net getFirstOutput] getInst]
    if {![string match *skew* [$stage getName]]} continue
    $iterm disconnect
    $iterm connect [[$stage findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      incr removed
    }
    incr moved
  }
  puts "Late skewed registers: $moved of [llength $pins] moved up a stage, $removed stages removed"
}

set late_skewed [late_skewed_pins 0.45]

# REPAIR
# Long nets on weak cells are buffered as well as sized. Rebuffer chains
# that setup repair strings along one path are taken out again. Setup is
# repaired to a margin of 0.3 ns, the gap between the repair's estimate and
# the extraction after routing in r10's last pass (-0.30 against -0.53 ns).
# No buf_1 is used here, and no buf_2 for long wires: in r13 a buf_1 that
# the last pass put 400 um from u_coef_lo took eight antenna diodes in the
# same pass and drove A_BIST_ADDR[5] at 1.24 ns against 0.595 ns. Nor is a
# delay cell, which the resizer then took for its smallest buffer: in r17's
# first pass a dlygate4sd3_1 drove eight loads of u_tcm_dec/stage_pair[19]
# at 2.06 ns of slew and 2.16 ns of delay, -0.918 ns into the decoder's
# history registers. Delay cells come back for the hold repair.
set setup_margin 0.3
unset_case_analysis [get_ports scan_en]
set_repair_slew
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use sg13g2_buf_2
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
if {[remove_buffer_chains 4] > 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_buffering
}

# USEFUL SKEW
# An endpoint that repair leaves under the margin, where the capturing
# register's Q has 1 ns to spare, is clocked later through up to two
# buffers beside it. In r13's last pass repair left product1[0][17] of the
# decoder's unit 2 at +0.164 ns against the margin, and it read -0.134 ns
# once extracted, with its leaf 0.33 ns ahead of the launching one.
# The buffers go in through the resizer, which keeps the extracted
# parasitics of every other net.
# Most registers lie on a port path (4,056 of 6,761 in r15's sign-off), and
# sign-off holds each within 0.5 ns of the mean clock arrival at the slow
# corner. A register takes only the stages that keep it 0.1 ns inside that,
# at 0.15 ns a stage: in r15 two buffers under the clock tree's three put
# u_ffe/g_lms[3].part_high[20] 0.558 ns after the mean. The latencies come
# from the SDC's own measure of the registers' clock arrival.

proc slow_clock_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return [list $latencies [sta::time_sta_ui [dict get $means slow]]]
}

proc delay_clocks_in_place {registers max_stages stage_delay max_latency buffer_master prefix} {
  lassign [slow_clock_latencies clk_core] latencies mean
  set count 0
  foreach name $registers {
    set clock [get_pins "$name/CLK"]
    set key [get_full_name $clock]
    if {![dict exists $latencies $key]} continue
    set room [expr {int(($mean + $max_latency - [dict get $latencies $key]) / $stage_delay)}]
    set stages [expr {min($max_stages, $room)}]
    if {$stages < 1} {
      puts [format "Useful skew: %s left as it is, %.3f ns after the mean" $name [expr {[dict get $latencies $key] - $mean}]]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $buffer_master -load_pins $clock -location $location \
        -buffer_name ${prefix}_${count}_$stage -net_name ${prefix}_${count}_${stage}_clock
    }
    incr count
  }
  puts "Useful skew ($prefix): $count registers, up to $max_stages stages of $buffer_master each"
}

delay_clocks_in_place [late_registers $setup_margin 1.0] 2 0.15 0.4 sg13g2_buf_2 ${output}_skew
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
global_connect
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# NEW NAMES
# A later pass can buffer the same pin or port again: in r14's second pass
# a hold cell on an input port's net made the port bare once more, and its
# net's name was taken (ODB-0440). Such a name gets a number.
proc unused_name {base} {
  set block [ord::get_db_block]
  set name $base
  set copy 1
  while {[$block findNet $name] ne "NULL" || [$block findInst ${name}_buffer] ne "NULL"} {
    set name ${base}_[incr copy]
  }
  return $name
}

# SRAM INPUT SLEWS
# The SRAMs' input pins allow 0.595 ns of slew at the slow corner, and some
# 0.476 ns at the typical one. repair_design holds the slew at each driver,
# not the slew that a long wire adds at its far end: 1.22 ns at u_coef_lo's
# A_MEN in r9. Each SRAM input pin over 0.5 ns gets a buffer of its own,
# beside the pin and outside the macro's halo.
proc buffer_slow_macro_inputs {masters max_slew clearance buffer_master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set clearance [ord::microns_to_dbu $clearance]
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "MX"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $max_slew} continue

      set name [unused_name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_input]
      set driver [odb::dbInst_create $block $buffer ${name}_buffer]
      set driven [odb::dbNet_create $block $name]
      $iterm disconnect
      $iterm connect $driven
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $driven
      lassign [$iterm getAvgXY] found x y
      set y [expr {$north ? [$box yMax] + $clearance : [$box yMin] - $clearance - [$buffer getHeight]}]
      $driver setLocation [expr {$x - [$buffer getWidth] / 2}] $y
      $driver setPlacementStatus PLACED
      incr buffered
    }
  }
  puts "SRAM input pins buffered: $buffered"
  return $buffered
}

# A weak buffer that drives a row of SRAM pins is sized up first. In r12's
# first pass, buf_1 cells drove seven A_BIST_DIN pins each at 0.506 ns,
# which sign-off read as 0.610 ns in r11, a fifth more, against 0.595 ns;
# so the bar for sizing is 0.4 ns.
proc size_macro_input_drivers {masters max_slew} {
  set block [ord::get_db_block]
  set sized [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $max_slew} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv)_(1|2)$} [[$cell getMaster] getName] -> kind drive]} continue
      $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
      dict set sized [$cell getName] 1
    }
  }
  puts "SRAM input drivers sized up: [dict size $sized]"
  return [dict size $sized]
}

size_macro_input_drivers $sram_masters 0.4
buffer_slow_macro_inputs $sram_masters 0.5 [expr {$pin_side_halo + 1.0}] sg13g2_buf_4

# PORT BUFFERS
# Every port meets a buffer before any logic, so that the top sees one known
# cell at each pin (sign-off counted 65 bare ports in r9). Each port whose
# net reaches anything but buffers gets one beside its pin.
proc buffer_bare_ports {input_master output_master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue

    # The port keeps its net, which carries the port's name in the netlist,
    # and the cells move to a new one: the loads of an input behind the
    # buffer, the driver and loads of an output ahead of it.
    set input [expr {[$port getIoType] eq "INPUT"}]
    set buffer [[ord::get_db] findMaster [expr {$input ? $input_master : $output_master}]]
    set name [unused_name [string map {[ _ ] {}} [$port getName]]_port]
    set driver [odb::dbInst_create $block $buffer ${name}_buffer]
    set inner [odb::dbNet_create $block $name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $inner
    } else {
      [$driver findITerm A] connect $inner
      [$driver findITerm X] connect $net
    }

    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer getHeight])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr buffered
  }
  puts "Ports buffered: $buffered"
  return $buffered
}

buffer_bare_ports sg13g2_buf_4 sg13g2_buf_8
move_clock_pins_to_leaves $slow_clocks 8
advance_skewed_pins $late_skewed

legalize_eco
lassign [reroute_eco $build/reports/$input.drc.rpt] changed rerouted
set antenna_violations [route_eco $build/reports/$output.drc.rpt $build/reports/$output.antenna.rpt]

save_stage $output

# FIGURES
# Timing waits for extraction in the finishing stage.
report_stage $output 0
set markers [count_markers $build/reports/$output.drc.rpt]
set metrics [open $build/reports/$output.metrics a]
puts $metrics "cells_changed $changed"
puts $metrics "nets_rerouted $rerouted"
puts $metrics "drc $markers"
puts $metrics "antenna_nets $antenna_violations"
close $metrics
