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
# Only the new cells may be placed and only the swept cone cells removed.
# The new registers join released clock leaves, so the clock tree gains
# their sinks.
[frozen]
start = "build/rx_dsp/finish.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "noise_alarm*",
  "noise_updated*",
  "u_dsp_regs/noise_limit*",
  "u_dsp_regs/noise_clear*"
]
reason = "the ECO's new registers, which take clock pins on released leaves of clk and of the register unit's gated clock"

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
