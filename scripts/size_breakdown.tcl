yosys -import
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/synth.tcl
set out $::env(OUT)

# Units as the level's synthesis keeps them, and the decoder's submodules,
# which only the breakdown keeps
set units(rx_dsp) {slot_ctrl ffe tcm_dec snr_est dsp_regs mbist}
set units(mahlab_rx) {pad_ring fe_rx spi_slave chip_regs fmt_out test_ctrl}
set submodules(rx_dsp) {tcm_state_unit tcm_traceback}
set submodules(mahlab_rx) {}
set slang_options(rx_dsp) {}
set slang_options(mahlab_rx) {--blackboxed-module rx_dsp}

proc read_rtl {} {
  global level design with_pads units slang_options
  read_cells $with_pads
  read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$slang_options($level) {*}$::env(RTL_FILES)
  hierarchy -check -top $design
  keep_units $units($level)
}

# HIERARCHICAL MAPPING
# The flow's synthesis, with the decoder's submodules kept. It runs first in
# the session, since a design read before it renumbers the cells that ABC
# gets and moves the result by about 1%.
read_rtl
foreach module $submodules($level) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
map_cells $design
tee -q -o $out/$level.mapped.json stat -json
design -reset

# FLOW NETLIST
# No -check, since the top's netlist holds the partition as a cell of
# unknown type
read_cells $with_pads
read_verilog $build/synth.v
hierarchy -top $design
tee -q -o $out/$level.flow.json stat -json
design -reset

# OPERATORS
# Counted after the coarse passes that size them, and before booth and
# alumacc turn them into gates and carry chains
read_rtl
yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
write_json -compat-int $out/$level.operators.json
