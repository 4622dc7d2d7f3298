source flow/rx_dsp/setup.tcl

# Each corner's view is written in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output. The views
# come from the routed partition with its extracted parasitics, or from the
# clock tree stage with estimated ones while the partition is being routed,
# so that the top can start early.
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
read_libraries $corner
set ::clock_tree_built 1
load_stage $stage
set_corner_rc
if {$stage eq "finish"} {
  read_corner_spefs $build/$design.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Every layer that the partition uses is blocked whole, so the top routes
# only TopMetal2 across it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/rx_dsp.lef
}
write_timing_model -library_name rx_dsp_$corner -cell_name rx_dsp $build/rx_dsp_$corner.lib
