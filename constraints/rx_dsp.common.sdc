# CLOCK QUALITY
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICALS
# The chip top drives and samples every port with a buffered register across its band,
# about 250 um of wire and one flop input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides. The top's register and the route across its band
# take 3 ns of the core cycle, and the rest belongs to the partition.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 3.0 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0.2 [all_inputs -no_clocks]

set_output_delay {*}$core_clock -max 3.0 [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
