# CLOCK
create_clock -name clk_core -period 7.512 [get_ports clk]

# MODE
# Functional mode: scan and test paths are held off, so the timer sees only the datapath.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rx_dsp.common.sdc

# CLOCK TREE
# Every pin of every clock tree stays within 150 ps of slew at every corner
# (design plan, Clocks).
set_max_transition -clock_path 0.150 [all_clocks]
