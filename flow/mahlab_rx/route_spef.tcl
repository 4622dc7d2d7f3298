source flow/mahlab_rx/setup.tcl
source flow/lib/backend.tcl

# Extraction orders the wires anew, after which detailed routing cannot read
# them back (DRT-1010), so a routed stage is extracted in a session of its
# own that saves no database.
set stage $::env(STAGE)
read_libraries slow
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
write_corner_spefs $build/$stage.spef
