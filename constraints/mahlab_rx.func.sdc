# CLOCKS
create_clock -name clk_core -period 7.512 [get_ports core_clk]
create_clock -name clk_fe -period 24.414 [get_ports fe_clk]
create_clock -name clk_spi -period 40 [get_ports spi_sclk]

# FRAMER CLOCKS
# fmt_out divides clk_core by four in a two-flop Johnson counter. We define clk_fr_q on the
# test clock mux behind the second flop, since a clock on the flop's own output stops the
# tree builder. It rises one core cycle after clk_fr.
create_generated_clock -name clk_fr_q -source [get_ports core_clk] -edges {3 7 11} \
    [get_pins u_test_ctrl?u_framer_clock_mux?u_cell/X]

# The forwarded clock is the first flop through the test-mode AND gate and its pad, and the
# framer bus is timed against it at the pin.
create_generated_clock -name clk_fr -source [get_ports core_clk] -divide_by 4 [get_ports fr_clk]

# MODE
# Functional mode: the test clock muxes pass the pad clocks and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The crossing search passes no constant through a pad cell, so we hold the pads' core-side
# pins as well, to the same values.
set_case_analysis 0 [get_pins u_pad_ring?u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_ring?u_pad_scan_en/p2c]

source constraints/mahlab_rx.common.sdc

# FRONT-END BUS
set_input_delay -clock clk_fe -max 18.414 [get_ports {fe_data* fe_strobe}]
set_input_delay -clock clk_fe -min 3.0 [get_ports {fe_data* fe_strobe}]

# FRAMER BUS
set_output_delay -clock clk_fr -max 18.048 [get_ports {fr_data* fr_valid fr_pair*}]
set_output_delay -clock clk_fr -min -2.0 [get_ports {fr_data* fr_valid fr_pair*}]

# SPI
set_input_delay -clock clk_spi -max 30.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -min 10.0 [get_ports {spi_mosi spi_cs_n}]

# spi_cs_n high also clears the MISO flop, which runs on the falling edge. In mode 0 SCLK
# idles low, so the first edge after spi_cs_n falls is a rising one and the first falling
# edge comes half a period after it. We move the recovery check to that falling edge and
# keep removal on the edge before. The chip's bench checks the host's timing on every transfer.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks clk_spi]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks clk_spi]

# MISO leaves on the falling edge and the host samples it on the next rising edge.
set_output_delay -clock clk_spi -max 5.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# CROSSINGS
# Every path between these asynchronous domains ends on a synchronizer or on FIFO, command
# or read words that a synchronized pointer or toggle qualifies. We bound each to one core
# period and drop hold, because the clocks have no phase relation.
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# Gray read pointer and pair enable into the front-end domain
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Command holding register and its toggle into the core domain
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# The read word is held in the core domain from well before the SPI side loads it.
set_max_delay 7.512 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# SCAN DATA ACROSS DOMAINS
# The chains pass from the front-end domain into the SPI domain and from the SPI domain into
# the framer domain, through scan data inputs that scan_en = 0 leaves unselected in this
# mode; no functional path joins these domains. They keep the crossings' bound of one core
# period. The synthesized netlist holds no scan flops yet, so the bounds wait for the chains.
if {[llength [get_pins -quiet -hierarchical */SCD]] > 0} {
  set_max_delay 7.512 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_spi]
  set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_spi]
  set_max_delay 7.512 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_fr_q]
  set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_fr_q]
}

# PARTITION SCAN INPUTS
# The chains' hand-over latches drive the partition's scan inputs, whose only loads inside are
# scan data inputs that scan_en = 0 leaves unselected in this mode (own check scan-enable, at
# both levels). Shift mode times these paths. Kept here, the half-cycle path from a falling-edge
# latch missed setup by 0.098 ns on r14's partition views. The front-end chains' latches run on
# clk_fe here, so these paths keep the crossings' bound of one core period in place of setup.
set partition_scan_inputs [get_pins -quiet u_rx_dsp/scan_in*]
set handover_latches [get_cells -quiet scan_*_handover]
if {[llength $partition_scan_inputs] > 0 && [llength $handover_latches] > 0} {
  set_max_delay 7.512 -ignore_clock_latency -from $handover_latches -through $partition_scan_inputs
}

# CLOCK TREE
# Every pin of every clock tree stays within 150 ps of slew at every corner
# (design plan, Clocks).
set_max_transition -clock_path 0.150 [all_clocks]
