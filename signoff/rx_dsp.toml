include = "signoff/rx_dsp.limits.toml"
design = "designs/rx_dsp.json"

# FLOW OUTPUTS
[files]
synth = "build/rx_dsp/synth.v"
odb = "build/rx_dsp/finish.odb"
gds = "build/rx_dsp/rx_dsp.gds"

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
  "rtl/clk_mux.sv",
  "rtl/sync_2ff.sv",
  "rtl/fe_fifo.sv",
  "rtl/fe_rx.sv",
  "rtl/spi_slave.sv",
  "rtl/chip_regs.sv",
  "rtl/fmt_out.sv",
  "rtl/test_ctrl.sv",
  "rtl/pad_ring.sv",
  "rtl/mahlab_rx.sv",
  "tb/mahlab_rx_tb.sv",
  "tb/bound_checks.sv"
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
