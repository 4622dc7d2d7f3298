include = "signoff/rx_dsp.limits.toml"
name = "rx_dsp"
design = "build/eco/noise_alarm/designs/rx_dsp.json"

# ECO OUTPUTS
# Release 1.3: the noise alarm ECO on release 1.2's routed partition. The
# netlist for equiv is the patched RTL's synthesis, with the units that the
# patch leaves alone as released.
[files]
synth = "build/eco/noise_alarm/layout/build/rx_dsp/synth.v"
odb = "build/eco/noise_alarm/layout/build/rx_dsp/finish.odb"
gds = "build/eco/noise_alarm/layout/build/rx_dsp/rx_dsp.gds"

# FROZEN
# Only new cells may be placed and only the swept cone's cells removed; the
# new registers join released clock leaves, so the clock tree gains their
# sinks.
[frozen]
start = "build/rx_dsp/finish.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "noise_alarm*", "noise_updated*", "u_dsp_regs.noise_limit*", "u_dsp_regs.noise_clear*", "useful_skew_29_2",
  "u_dsp_regs._1398_", "u_dsp_regs._1401_", "u_dsp_regs._1402_", "u_dsp_regs._1406_", "u_dsp_regs._1407_", "u_dsp_regs._1430_",
  "u_dsp_regs._1432_", "u_dsp_regs._1433_", "u_dsp_regs._1445_", "u_dsp_regs._1449_", "u_dsp_regs._1461_", "u_dsp_regs._1462_",
  "u_dsp_regs._1465_", "u_dsp_regs._1466_", "u_dsp_regs._1467_", "u_dsp_regs._1470_", "u_dsp_regs._1471_", "u_dsp_regs._1472_",
  "u_dsp_regs._1520_", "u_dsp_regs._1525_", "u_dsp_regs._1531_", "u_dsp_regs._1532_", "u_dsp_regs._1534_", "u_dsp_regs._1536_",
  "u_dsp_regs._1537_", "u_dsp_regs._1541_", "u_dsp_regs._1553_", "u_dsp_regs._1554_", "u_dsp_regs._1567_", "u_dsp_regs._1568_",
  "u_dsp_regs._1569_", "u_dsp_regs._1570_", "u_dsp_regs._1571_", "u_dsp_regs._1572_", "u_dsp_regs._1573_", "u_dsp_regs._1574_",
  "u_dsp_regs._1576_", "u_dsp_regs._1578_", "u_dsp_regs._1583_", "u_dsp_regs._1584_", "u_dsp_regs._1587_", "u_dsp_regs._1588_",
  "u_dsp_regs._1589_", "u_dsp_regs._1590_", "u_dsp_regs._1602_", "u_dsp_regs._1604_", "u_dsp_regs._1605_", "u_dsp_regs._1606_",
  "u_dsp_regs._1608_", "u_dsp_regs._1612_", "u_dsp_regs._1613_", "u_dsp_regs._1614_", "u_dsp_regs._1616_", "u_dsp_regs._1617_",
  "u_dsp_regs._1621_", "u_dsp_regs._1622_", "u_dsp_regs._1623_", "u_dsp_regs._1624_", "u_dsp_regs._1625_", "u_dsp_regs._1629_",
  "u_dsp_regs._1631_", "u_dsp_regs._1632_", "u_dsp_regs._1633_", "u_dsp_regs._1636_", "u_dsp_regs._1637_", "u_dsp_regs._1638_",
  "u_dsp_regs._1640_", "u_dsp_regs._1641_", "u_dsp_regs._1642_", "u_dsp_regs._1644_", "u_dsp_regs._1645_", "u_dsp_regs._1646_",
  "u_dsp_regs._1647_", "u_dsp_regs._1658_", "u_dsp_regs._1659_", "u_dsp_regs._1661_", "u_dsp_regs._1662_", "u_dsp_regs._1670_",
  "u_dsp_regs._1672_", "u_dsp_regs._1674_", "u_dsp_regs._1675_", "u_dsp_regs._1676_", "u_dsp_regs._1677_", "u_dsp_regs._1678_",
  "u_dsp_regs._1680_", "u_dsp_regs._1682_", "u_dsp_regs._1683_", "u_dsp_regs._1686_", "u_dsp_regs._1687_", "u_dsp_regs._1688_",
  "u_dsp_regs._1695_", "u_dsp_regs._1696_", "u_dsp_regs._1697_", "u_dsp_regs._1698_", "u_dsp_regs._1705_", "u_dsp_regs._1708_",
  "u_dsp_regs._1714_", "u_dsp_regs._1715_", "u_dsp_regs._1716_", "u_dsp_regs._1717_", "u_dsp_regs._1718_", "u_dsp_regs._1719_",
  "u_dsp_regs._1721_", "u_dsp_regs._1723_", "u_dsp_regs._1724_", "u_dsp_regs._1725_", "u_dsp_regs._1726_", "u_dsp_regs._1727_",
  "u_dsp_regs._1730_", "u_dsp_regs._1737_", "u_dsp_regs._1738_", "u_dsp_regs._1739_", "u_dsp_regs._1740_", "u_dsp_regs._1741_",
  "u_dsp_regs._2083_", "u_dsp_regs._2084_", "u_dsp_regs._2085_", "u_dsp_regs._2087_", "u_dsp_regs._2088_", "u_dsp_regs._2090_",
  "u_dsp_regs._2091_", "u_dsp_regs._2092_", "u_dsp_regs._2093_", "u_dsp_regs._2094_", "u_dsp_regs._2101_", "u_dsp_regs._2105_",
  "u_dsp_regs._2106_", "u_dsp_regs._2107_", "u_dsp_regs._2108_", "u_dsp_regs._2109_", "u_dsp_regs._2110_", "u_dsp_regs._2111_",
  "u_dsp_regs._2112_", "u_dsp_regs._2113_", "u_dsp_regs._2114_", "u_dsp_regs._2115_", "u_dsp_regs._2116_", "u_dsp_regs._2258_",
  "u_dsp_regs._2260_", "u_dsp_regs._2261_", "u_dsp_regs._2264_", "u_dsp_regs._2269_", "u_dsp_regs._2271_", "u_dsp_regs._2272_",
  "u_dsp_regs._2273_", "u_dsp_regs._2274_", "u_dsp_regs._2275_", "u_dsp_regs._2280_", "u_dsp_regs._2283_", "u_dsp_regs._2285_",
  "u_dsp_regs._2288_", "u_dsp_regs._2289_", "u_dsp_regs._2291_", "u_dsp_regs._2292_", "u_dsp_regs._2293_", "u_dsp_regs._2294_",
  "u_dsp_regs._2295_", "u_dsp_regs._2424_", "u_dsp_regs._2432_", "u_dsp_regs._2433_", "u_dsp_regs._2434_", "u_dsp_regs._2435_",
  "u_dsp_regs._2437_", "u_dsp_regs._2438_", "u_dsp_regs._2439_", "u_dsp_regs._2440_", "u_dsp_regs._2441_", "u_dsp_regs._2442_",
  "u_dsp_regs._2443_", "u_dsp_regs._2444_", "u_dsp_regs._2445_", "u_dsp_regs._2452_", "u_dsp_regs._2458_", "u_dsp_regs._2462_",
  "u_dsp_regs._2463_", "u_dsp_regs._2467_", "u_dsp_regs._2471_", "u_dsp_regs._2472_", "u_dsp_regs._2473_", "u_dsp_regs._2474_",
  "u_dsp_regs._2484_", "u_dsp_regs._2488_", "u_dsp_regs._2489_", "u_dsp_regs._2492_", "u_dsp_regs._2497_", "u_dsp_regs._2499_",
  "u_dsp_regs._2500_", "u_dsp_regs._2501_", "u_dsp_regs._2502_", "u_dsp_regs.place16285", "u_dsp_regs.place16286", "u_dsp_regs.place16446",
  "u_dsp_regs.place16447", "u_dsp_regs.place16448", "u_dsp_regs.place16468", "u_dsp_regs.place16607", "u_dsp_regs.wire25537", "u_dsp_regs.wire25538",
  "u_dsp_regs.wire25539", "u_dsp_regs.wire25540", "u_dsp_regs.wire25542", "u_dsp_regs.wire25554", "u_dsp_regs.wire26304", "u_dsp_regs.wire26310",
  "u_dsp_regs.wire26341", "u_dsp_regs.wire26342", "u_dsp_regs.wire26951", "u_dsp_regs.wire26962"
]
reason = "the ECO's 28 new registers, which take clock pins on released leaves of clk and of the register unit's gated clock; useful_skew_29_2, the clock leaf buffer that the repair pass takes from buf_2 to buf_4 one site to the left, since its wire, moved round new cells, raised its six registers' clock slew to 156 ps at the slow corner; and the 208 cells of the released read-data cone that the transplant sweeps once the new cone drives reg_rdata, as its report of removed cells lists them"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CORNERS
# the pad cells' views, which the top's bench needs around the partition
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rx_dsp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_dsp.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rx_dsp.bist.sdc"]

# PORT BUDGETS
# every port is registered on both sides, and the top's register and its band take 3 ns
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 50

# BOUND CHECKS
# The design's bench sees only the chip's pins. This one adds the clock gate, add-compare-select
# and partition output checks, bound by module. The clock gate and partition output checks bind to
# the kit's gate cell and to rx_dsp, so they stand in flattened netlists too; tcm_state_unit, which
# the add-compare-select check binds to, does not. It counts for coverage and mutants, but not at a
# release.
[[extra_bench]]
top = "mahlab_rx_tb"
files = [
  "build/eco/noise_alarm/src/rtl/clk_mux.sv",
  "build/eco/noise_alarm/src/rtl/sync_2ff.sv",
  "build/eco/noise_alarm/src/rtl/fe_fifo.sv",
  "build/eco/noise_alarm/src/rtl/fe_rx.sv",
  "build/eco/noise_alarm/src/rtl/spi_slave.sv",
  "build/eco/noise_alarm/src/rtl/chip_regs.sv",
  "build/eco/noise_alarm/src/rtl/fmt_out.sv",
  "build/eco/noise_alarm/src/rtl/test_ctrl.sv",
  "build/eco/noise_alarm/src/rtl/pad_ring.sv",
  "build/eco/noise_alarm/src/rtl/mahlab_rx.sv",
  "build/eco/noise_alarm/src/tb/mahlab_rx_tb.sv",
  "build/eco/noise_alarm/src/tb/bound_checks.sv"
]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low and scan_in unread until then"

[[allow]]
what = "latch"
names = ["scan_*_lockup_*"]
reason = "lockup latches where a scan chain passes from one unit's gated clock to another's; transparent while the clock is low, they hold shift data for half a period"

# ECO GOALS
# Set from the change before its layout ran: 28 registers and 592 gates
# transplanted, 343 isolation buffers and 3 reset and scan enable branches,
# with room for repair buffers; released cells are held, so only the one
# clock leaf buffer that the repair pass sizes may move or change size,
# and only the swept cone's 208 cells go.
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 208

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 2800
