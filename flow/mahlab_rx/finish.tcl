source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

# The slow corner alone, for the reason given in the clock tree stage; the
# fast corner's figures come from sign-off, one corner a session.
read_corners {slow}
set ::clock_tree_built 1
load_stage $::env(STAGE_INPUT)
set_propagated_clock [all_clocks]

# The chip's fill is drawn into its GDS after streaming, by
# scripts/chip_fill.py, so the database and the parasitics hold none.

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage finish
write_def $build/finish.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp bondpad_70x70 sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200 sg13g2_Corner} $build/finish.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$design.spef
write_corner_spefs $build/$design.spef
read_corner_spefs $build/$design.spef
report_stage finish
report_loaded_corner_slack finish

set box [[ord::get_db_block] getDieArea]
set metrics [open $build/reports/finish.metrics a]
puts $metrics "die_width_um [format %.3f [ord::dbu_to_microns [$box dx]]]"
close $metrics
