yosys -import
source flow/mahlab_rx/setup.tcl
source flow/lib/synth.tcl

read_cells 1

# The partition is a black box here; its own run maps it.
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions --blackboxed-module rx_dsp {*}$::env(RTL_FILES)
hierarchy -check -top $design

keep_units {pad_ring fe_rx spi_slave chip_regs fmt_out test_ctrl}
map_cells $design

# The black box carries the partition's parameters and one of its generate
# indices, which OpenROAD's netlist reader rejects. The partition is built
# at its RTL default, so the instance drops them.
set partition_cell [tee -q -s result.string dump t:rx_dsp]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $partition_cell] {
  setparam -unset $name t:rx_dsp
}

report_cells $design $build/reports/synth_stat.txt 1
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
