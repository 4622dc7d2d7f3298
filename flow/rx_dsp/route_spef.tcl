source flow/rx_dsp/setup.tcl
source flow/lib/backend.tcl

# Extraction orders the wires anew, after which detailed routing cannot read
# them back (DRT-1010), so the routed block is extracted in a session of its
# own that saves no database.
read_libraries slow
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route.spef
