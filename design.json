{
  "top": "mahlab_rx",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/slot_ctrl.sv",
    "rtl/ffe.sv",
    "rtl/tcm_branch.sv",
    "rtl/tcm_state_unit.sv",
    "rtl/tcm_traceback.sv",
    "rtl/tcm_dec.sv",
    "rtl/snr_est.sv",
    "rtl/dsp_regs.sv",
    "rtl/mbist.sv",
    "rtl/rx_dsp.sv",
    "rtl/fe_fifo.sv",
    "rtl/fe_rx.sv",
    "rtl/spi_slave.sv",
    "rtl/chip_regs.sv",
    "rtl/fmt_out.sv",
    "rtl/test_ctrl.sv",
    "rtl/pad_ring.sv",
    "rtl/mahlab_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    },
    {
      "port": "fe_clk",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mahlab_rx_tb",
    "files": [
      "tb/mahlab_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=bist_pads", "+test=bist_spi", "+test=resets", "+test=ppm_fast", "+test=ppm_slow", "+test=overflow", "+test=softreset", "+test=spi", "+test=coef_race", "+test=pairs02", "+test=disable"]
  },
  "spec": "doc/plan.rst",
  "model": "model/mahlab_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "rx_dsp"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mahlab_rx/setup.tcl",
    "sdc": [
      "constraints/mahlab_rx.func.sdc",
      "constraints/mahlab_rx.shift.sdc",
      "constraints/mahlab_rx.bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
