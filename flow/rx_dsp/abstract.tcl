source flow/rx_dsp/setup.tcl

read_libraries slow
load_stage place_detail
source $platform/setRC.tcl
estimate_parasitics -placement

# Every layer that the partition uses is blocked whole, so the top routes
# only TopMetal2 across it.
write_abstract_lef -bloat_occupied_layers $build/rx_dsp.lef
write_timing_model -library_name rx_dsp_slow -cell_name rx_dsp $build/rx_dsp.lib
