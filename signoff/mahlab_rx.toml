include = "signoff/mahlab_rx.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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
