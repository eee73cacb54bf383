{
  "top": "aulrx",
  "files": [
    "rtl/aulrx_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/axi_lite_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/re_ingress.sv",
    "rtl/cordic.sv",
    "rtl/dmrs_gen.sv",
    "rtl/est_vector.sv",
    "rtl/chan_est.sv",
    "rtl/mrc_combiner.sv",
    "rtl/idft_radix3.sv",
    "rtl/idft_rotate.sv",
    "rtl/idft_radix5.sv",
    "rtl/idft_radix2.sv",
    "rtl/idft_reorder.sv",
    "rtl/idft.sv",
    "rtl/soft_demap.sv",
    "rtl/uci_trellis.sv",
    "rtl/uci_accum.sv",
    "rtl/uci_decoder.sv",
    "rtl/llr_stage.sv",
    "rtl/comb_walker.sv",
    "rtl/comb_datapath.sv",
    "rtl/soft_combiner.sv",
    "rtl/aulrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.93, "target_ns": 0.93},
    {"port": "axi_clk", "period_ns": 1.86, "target_ns": 1.86}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "aulrx_tb",
    "files": ["tb/aulrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=alloc",
      "+test=rates",
      "+test=uci_fail",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=reset_phases",
      "+test=idle_reset",
      "+test=reset_valid",
      "+test=reset_burst",
      "+test=groups"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aulrx_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_re_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An FPGA Approach for SNR Estimation Using Phase-Only Data (University of Arkansas, 1999)"]}
}
