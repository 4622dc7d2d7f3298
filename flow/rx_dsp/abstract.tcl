source flow/rx_dsp/setup.tcl

# Each corner's view is written in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output.
set corner $::env(CORNER)
read_libraries $corner
load_stage place_detail
source $platform/setRC.tcl
estimate_parasitics -placement

# Every layer that the partition uses is blocked whole, so the top routes
# only TopMetal2 across it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/rx_dsp.lef
}
write_timing_model -library_name rx_dsp_$corner -cell_name rx_dsp $build/rx_dsp_$corner.lib
