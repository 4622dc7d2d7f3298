# CLOCK
create_clock -name clk_core -period 40 [get_ports clk]

# MODE
# Scan shift: clock gates open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/rx_dsp.common.sdc

# SCAN OUTPUTS
# The chains leave through the top's test mux and a 10 pF pad to the tester, which take
# about 25 ns of the shift period, so these replace the register budget of the common file.
set_output_delay {*}$core_clock -max 25.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# CLOCK TREE
# Every pin of every clock tree stays within 150 ps of slew at every corner
# (design plan, Clocks).
set_max_transition -clock_path 0.150 [all_clocks]
