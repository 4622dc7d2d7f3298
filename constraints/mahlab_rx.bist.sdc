# CLOCKS
create_clock -name clk_core -period 7.512 [get_ports core_clk]

# MODE
# BIST: every domain runs on core_clk through the test clock muxes, scan flops capture and
# every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The crossing search passes no constant through a pad cell, so we hold the pads' core-side
# pins as well, to the same values.
set_case_analysis 1 [get_pins u_pad_ring?u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_ring?u_pad_scan_en/p2c]

source constraints/mahlab_rx.common.sdc

# TEST INPUTS
set_input_delay -clock clk_core -max 2.0 [get_ports {fe_data* fe_strobe spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -min 0.0 [get_ports {fe_data* fe_strobe spi_mosi spi_cs_n}]

# CHAIN HEADS
# The fe_data pads also reach the chains' first scan data inputs, which scan_en = 0 leaves
# unselected in this mode: the kit's Liberty conditions the SCD checks on SCE, and every scan
# flop's SCE reads 0 here (own check scan-enable). We drop these paths, which shift mode times
# with the tester's budgets. Kept, they missed setup by 0.080 ns (r11) and 0.130 ns (r12t)
# through 3.9 ns of delay cells that the hold and shift stages put on fe_data[4]'s chain head.
# The synthesized netlist holds no scan flops yet, so the exception waits for the chains.
# It names the pads' core pins rather than the ports: written from the ports, it made the
# crossing search take fe_data for asynchronous in this mode (r13).
set chain_heads [get_pins -quiet -hierarchical */SCD]
if {[llength $chain_heads] > 0} {
  set_false_path -through [get_pins u_pad_ring?u_pad_fe_data_*/p2c] -to $chain_heads
}

# UNOBSERVED OUTPUTS
# During BIST the tester reads only bist_done and bist_fail. MISO is idle, so it is bounded
# like the level outputs.
set_max_delay 7.512 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# FRAMER PADS
# fr_clk, fr_valid and fr_pair are held low in test mode; they get the floor budget so that
# no output is left without a delay. fr_data carries the chains' scan outputs, which the
# tester strobes only in shift mode, where they are timed; during BIST it reads bist_done
# and bist_fail alone, so fr_data keeps the floor budget and is not timed.
set_output_delay -clock clk_core -max 2.0 [get_ports {fr_clk fr_valid fr_pair* fr_data*}]
set_output_delay -clock clk_core -min 0.0 [get_ports {fr_clk fr_valid fr_pair* fr_data*}]
set_false_path -to [get_ports fr_data*]

# PARTITION SCAN INPUTS
# The chains' hand-over latches drive the partition's scan inputs, whose only loads inside are
# scan data inputs that scan_en = 0 leaves unselected in this mode (own check scan-enable, at
# both levels). Shift mode times these paths. Kept here, the half-cycle path from a falling-edge
# latch missed setup by 0.098 ns on r14's partition views. Only the paths that start at the
# latches are dropped: those from the front-end domain through them keep the crossings' bound.
set partition_scan_inputs [get_pins -quiet u_rx_dsp/scan_in*]
set handover_latches [get_cells -quiet scan_*_handover]
if {[llength $partition_scan_inputs] > 0 && [llength $handover_latches] > 0} {
  set_false_path -from $handover_latches -through $partition_scan_inputs
}

# CLOCK TREE
# Every pin of every clock tree stays within 150 ps of slew at every corner
# (design plan, Clocks).
set_max_transition -clock_path 0.150 [all_clocks]
