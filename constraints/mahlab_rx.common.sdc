# CLOCK QUALITY
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10 [all_outputs]

# RESET AND STRAP
# rst_n and spare_in have no relation to any clock. Both land on synchronizers or on
# asynchronous clears only, so we bound them to one core period and drop their hold check.
set_max_delay 7.512 -ignore_clock_latency -from [get_ports {rst_n spare_in}]
set_false_path -hold -from [get_ports {rst_n spare_in}]

# LEVEL OUTPUTS
# irq_n, bist_done and bist_fail are levels that the board reads at leisure, so they get
# the same one-period bound instead of an output delay.
set_max_delay 7.512 -ignore_clock_latency -to [get_ports {irq_n bist_done bist_fail}]
set_false_path -hold -to [get_ports {irq_n bist_done bist_fail}]
