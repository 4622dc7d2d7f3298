# CLOCK
create_clock -name clk_core -period 7.512 [get_ports clk]

# MODE
# BIST mode: every unit clock gate is held open by test_mode and scan flops capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/rx_dsp.common.sdc

# CLOCK TREE
# Every pin of every clock tree stays within 150 ps of slew at every corner
# (design plan, Clocks).
set_max_transition -clock_path 0.150 [all_clocks]
