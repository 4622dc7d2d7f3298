source flow/rx_dsp/setup.tcl
source flow/lib/stage.tcl

# The merged netlist as the floorplan stage sees it: flat, with the
# synthesis buffers taken out.
read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
remove_buffers
write_verilog $::env(FLAT_NETLIST)
