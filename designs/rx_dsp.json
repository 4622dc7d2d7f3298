{
  "top": "rx_dsp",
  "files": [
    "rtl/clk_gate.sv",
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
    "rtl/rx_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.512,
      "target_ns": 7.512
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
      "tb/mahlab_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_rx_dsp",
    "plusargs": [
      "+test=workload",
      "+test=bist_pads",
      "+test=bist_spi",
      "+test=resets",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=overflow",
      "+test=softreset",
      "+test=spi",
      "+test=coef_race",
      "+test=pairs02",
      "+test=disable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mahlab_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rx_dsp/setup.tcl",
    "sdc": [
      "constraints/rx_dsp.func.sdc"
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
