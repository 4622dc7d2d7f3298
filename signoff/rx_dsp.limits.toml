kind = "block"
kit = "ihp-sg13g2"
cells = 60000                     # twice the partition's estimate

[limits]
ir_drop_pct = 1.5                 # the partition's share of 3% per rail; the top has the other 1.5%

[routing]
top_layer = "TopMetal1"           # TopMetal2 belongs to the top's grid and routing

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

# OUTLINE
# square core at 52% of the cells and macros at RTL freeze, 1,560 um a side with its margins
[[goal]]
figure = "die_area_um2"
max = 2450000
