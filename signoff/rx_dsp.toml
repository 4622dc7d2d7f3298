include = "signoff/rx_dsp.limits.toml"
design = "designs/rx_dsp.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
