# CLOCKS
create_clock -name clk_core -period 40 [get_ports core_clk]

# MODE
# Scan shift: every domain runs on core_clk through the test clock muxes, and the scan
# flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The crossing search passes no constant through a pad cell, so we hold the pads' core-side
# pins as well, to the same values.
set_case_analysis 1 [get_pins u_pad_ring?u_pad_test_mode/p2c]
set_case_analysis 1 [get_pins u_pad_ring?u_pad_scan_en/p2c]

source constraints/mahlab_rx.common.sdc

# SCAN PADS
set_input_delay -clock clk_core -max 20.0 [get_ports {fe_data* scan_en}]
set_input_delay -clock clk_core -min 2.0 [get_ports {fe_data* scan_en}]

set_output_delay -clock clk_core -max 20.0 [get_ports fr_data*]
set_output_delay -clock clk_core -min 0.0 [get_ports fr_data*]

# OTHER TEST INPUTS
set_input_delay -clock clk_core -max 20.0 [get_ports {fe_strobe spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -min 0.0 [get_ports {fe_strobe spi_mosi spi_cs_n}]

# UNOBSERVED OUTPUTS
# The tester does not strobe MISO in test mode, so it is bounded like the level outputs.
set_max_delay 7.512 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# FRAMER CONTROL
# fr_clk, fr_valid and fr_pair are held low in test mode. They get the floor budget, so no
# output is left without a delay.
set_output_delay -clock clk_core -max 2.0 [get_ports {fr_clk fr_valid fr_pair*}]
set_output_delay -clock clk_core -min 0.0 [get_ports {fr_clk fr_valid fr_pair*}]

# CLOCK TREE
# Every pin of every clock tree stays within 150 ps of slew at every corner
# (design plan, Clocks).
set_max_transition -clock_path 0.150 [all_clocks]
