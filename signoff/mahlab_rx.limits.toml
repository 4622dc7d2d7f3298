kind = "block"
kit = "ihp-sg13g2"
cells = 6000                      # twice the top's own estimate; the partition counts at its own level

[limits]
ir_drop_pct = 1.5                 # the top's share of 3% per rail; the partition has the other 1.5%

[routing]
top_layer = "TopMetal2"

[decks]
density = true                    # the chip is filled

[timing]
max_delay_ns = 7.512              # crossings and asynchronous pins, one core period at most

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.512
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_fr*"
modes = ["func"]
period_ns = 30.048
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# FRONT-END BUS
# valid from 6 ns before to 3 ns after fe_clk at the pads
[[timing.port]]
name = ["fe_data*", "fe_strobe"]
modes = ["func"]
input_ns = [3.0, 18.414]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# FRAMER BUS
# settles 2 to 12 ns after the forwarded fr_clk edge, into 10 pF
[[timing.port]]
name = ["fr_data*", "fr_valid", "fr_pair*"]
modes = ["func"]
output_ns = [-2.0, 18.048]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# SPI
# MOSI and CS_N valid 10 ns either side of the rising SCLK edge
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [10.0, 30.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# MISO launched on the falling edge, valid within 15 ns of it
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# SCAN SHIFT
[[timing.port]]
name = ["fe_data*", "scan_en"]
modes = ["shift"]
input_ns = [2.0, 20.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "fr_data*"
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# ALL OTHER PORTS
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

# GOALS
# four pairs at 12.8 Mb/s; 0.4% allows for the window's alignment to traceback bursts
[[goal]]
figure = "bench_payload_mbps"
min = 51.0

[[goal]]
figure = "bench_bist_cycles"
max = 50000

# OUTLINE
# the partition's outline, a 60 um band for the top's logic and the pad ring on every side: 2,425 um square at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5900000
