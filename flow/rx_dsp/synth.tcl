yosys -import
source flow/rx_dsp/setup.tcl
source flow/lib/synth.tcl

read_cells 0

# LANES may be overridden here for cell counts only; the RTL's value is the design.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -G LANES=$::env(LANES)
}
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers on wires marked keep are copies placed beside distant loads;
# kept, synthesis does not merge them back into one.
yosys proc
setattr -set keep 1 a:keep w:* %i %ci1 t:*dff* %i

keep_units {slot_ctrl ffe tcm_dec snr_est dsp_regs mbist}
map_cells $design

report_cells $design $build/reports/synth_stat.txt
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
