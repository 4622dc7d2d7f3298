include = "signoff/mahlab_rx.limits.toml"
design = "design.json"

# FLOW OUTPUTS
[files]
synth = "build/mahlab_rx/synth.v"
odb = "build/mahlab_rx/finish.odb"
gds = "build/mahlab_rx/mahlab_rx.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the hardened partition: its abstract, its GDS and a timing model for each
# corner, each written from the routed partition in a session of its own
[[macro]]
name = "rx_dsp"
lef = "build/rx_dsp/rx_dsp.lef"
gds = "build/rx_dsp/rx_dsp.gds"
lib = { slow = "build/rx_dsp/rx_dsp_slow.lib", typical = "build/rx_dsp/rx_dsp_typ.lib", fast = "build/rx_dsp/rx_dsp_fast.lib" }

# CORNERS
# the pad cells' views at the same core supply and temperature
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
sdc = ["constraints/mahlab_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mahlab_rx.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mahlab_rx.bist.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync*", "u_fe_reset_sync*", "core_rst_n", "fe_rst_n"]
modes = ["shift", "bist"]
reason = "both reset synchronizers stay in place in test mode, clocked by core_clk through the test clock mux"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave*", "command_*", "spi_miso_to_pad"]
modes = ["func"]
reason = "the SPI flops take rst_n directly, and SCLK may run at its release; the bit counter, shift control and MISO flop count only a transfer whose first SCLK edge comes after the release (transfer_begun, which only spi_cs_n high clears, marks an edge since the select fell), so after a release inside a transfer they keep their reset value to its end; the holding register loads only at counts 7 and 23 and the read shift register shifts zeros, so both keep theirs too; the receive shift register takes MOSI, but its bits are overwritten before a count reads them; a release within a flop's recovery time of a transfer's first edge, with the select already low, can still take that transfer in part, a weakness that the release notes list"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_slave*", "command_*", "spi_miso_to_pad"]
modes = ["shift", "bist"]
reason = "in test mode the SPI flops run on core_clk and take rst_n directly; rst_n stays high through a scan test, whose first load sets every SPI flop, and rises with core_clk running only to start BIST from the pads, when no host clocks the SPI; a flop that leaves reset a cycle late moves the bit counter's count by one cycle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync*", "u_fe_reset_sync*", "core_rst_n", "fe_rst_n"]
modes = ["func"]
reason = "released through a two-flop synchronizer in the core and front-end domains"

[[crossing]]
scheme = "synchroniser"
from = ["spare_in"]
reason = "board strap, read in STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_rx*u_write_to_read.d", "u_fe_rx*u_read_to_write.d"]
reason = "Gray-coded FIFO pointers, one bit changes per step; the nets take the synchronizers' input names"

[[crossing]]
scheme = "qualified"
from = ["u_fe_rx*memory"]
reason = "a FIFO word is written before the write pointer that exposes it crosses, and is read only while the synchronized pointer says it is there"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_rx*overflow_toggle"]
reason = "overflow toggle into the core domain, turned into a one-cycle pulse there"

[[crossing]]
scheme = "synchroniser"
from = ["*any_pair_enabled"]
reason = "level that lets the front-end domain write the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["*command_toggle"]
reason = "toggle that hands a finished SPI command to the core domain"

[[crossing]]
scheme = "qualified"
from = ["*command_read", "*command_address", "*command_data"]
reason = "command holding register, read only after its toggle crosses and held until the next command"

[[crossing]]
scheme = "other"
from = ["*read_data"]
reason = "the read word settles within about 30 core cycles of the command toggle, and the SPI side loads it eight SCLK periods (320 ns) after the command byte"

[[crossing]]
scheme = "other"
from = ["scan_*_handover"]
to = ["u_rx_dsp.scan_in"]
modes = ["func"]
reason = "lockup latches at the end of a chain's top segment; in function scan_en is 0, so the partition's scan inputs are never selected, and in the test modes every register runs on core_clk"

# BOUND CHECKS
# The design's bench sees only the chip's pins. This one adds the clock gate, add-compare-select
# and partition output checks, bound by module. The clock gate and partition output checks bind to
# the kit's gate cell and to rx_dsp, so they stand in flattened netlists too; tcm_state_unit, which
# the add-compare-select check binds to, does not. It counts for coverage and mutants, but not at a
# release.
[[extra_bench]]
top = "mahlab_rx_tb"
files = [
  "tb/mahlab_rx_tb.sv",
  "tb/bound_checks.sv"
]
plusargs = ["+test=workload"]
timescale = "1ns/1ps"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_rx_dsp/scan_in*" = 0 }
stage = "layout"
reason = "the top's scan flops and chain segments are stitched after placement, with scan_en low in function; the partition's scan inputs, fed by the hand-over latches in the layout, carry no function with scan_en low"

[[allow]]
what = "latch"
names = ["scan_*_lockup_*", "scan_*_handover"]
reason = "lockup latches where a scan chain changes clock within the top and where each chain passes into the partition, whose registers are clocked later; transparent while the clock is low"

# BOARD LOADS
[[timing.macro_pin]]
name = ["u_pad_ring/u_pad_fr_*/pad", "u_pad_ring/u_pad_bist_*/pad", "u_pad_ring/u_pad_irq_n/pad", "u_pad_ring/u_pad_spi_miso/pad"]
reason = "the output pads' Liberty limits (0.7 to 2.6 pF, 1.2 ns) lie below the board's 10 pF, though their tables reach 30 pF; the pads drive the board as their tables give"
