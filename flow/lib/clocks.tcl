# Before the tree the master clock is ideal, and OpenSTA then gives its
# generated clocks no source latency: a forwarded clock would be timed
# without its own pad. Each clock named here takes as source latency the data
# arrival at the pin before its source, counted from the ideal master edge at
# its divider flop, plus the arc into the source, and its network beyond is
# propagated. The last arc carries no derate (about 15 ps at the framer mux).
proc propagate_generated_clocks {clock_pins} {
  foreach {name pin_name} $clock_pins {
    set clock [get_clocks $name]
    set pin [get_pins $pin_name]
    set source [get_full_name [lindex [get_property $clock sources] 0]]

    foreach transition {rise fall} {
      set arc_delays {}
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[get_full_name [[$edge to] pin]] ne $source} continue
          foreach arc [$edge timing_arcs] {
            if {[$arc from_edge] eq [string map {rise ^ fall v} $transition]} {
              lappend arc_delays {*}[$edge arc_delays $arc]
            }
          }
        }
        $edges finish
      }
      if {$arc_delays eq {}} {
        error "no arc from $pin_name to the source of $name"
      }
      set early [expr {[get_property $pin arrival_min_$transition] + 1e9 * [tcl::mathfunc::min {*}$arc_delays]}]
      set late [expr {[get_property $pin arrival_max_$transition] + 1e9 * [tcl::mathfunc::max {*}$arc_delays]}]
      set_clock_latency -source -$transition -early $early $clock
      set_clock_latency -source -$transition -late $late $clock
      puts [format "Source latency of %s, %s: %.3f to %.3f ns" $name $transition $early $late]
    }
    set_propagated_clock $clock
  }
}
