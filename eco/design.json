{
  "top": "aulrx",
  "files": [
    "build/eco/src/rtl/aulrx_pkg.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/reset_ctrl.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/axi_lite_if.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/re_ingress.sv",
    "build/eco/src/rtl/cordic.sv",
    "build/eco/src/rtl/dmrs_gen.sv",
    "build/eco/src/rtl/est_vector.sv",
    "build/eco/src/rtl/chan_est.sv",
    "build/eco/src/rtl/mrc_combiner.sv",
    "build/eco/src/rtl/idft_radix3.sv",
    "build/eco/src/rtl/idft_rotate.sv",
    "build/eco/src/rtl/idft_radix5.sv",
    "build/eco/src/rtl/idft_radix2.sv",
    "build/eco/src/rtl/idft_reorder.sv",
    "build/eco/src/rtl/idft.sv",
    "build/eco/src/rtl/soft_demap.sv",
    "build/eco/src/rtl/uci_trellis.sv",
    "build/eco/src/rtl/uci_accum.sv",
    "build/eco/src/rtl/uci_decoder.sv",
    "build/eco/src/rtl/llr_stage.sv",
    "build/eco/src/rtl/comb_walker.sv",
    "build/eco/src/rtl/comb_datapath.sv",
    "build/eco/src/rtl/soft_combiner.sv",
    "build/eco/src/rtl/aulrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.93,
      "target_ns": 0.93
    },
    {
      "port": "axi_clk",
      "period_ns": 1.86,
      "target_ns": 1.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aulrx_tb",
    "files": [
      "build/eco/src/tb/aulrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/cases/bench",
      "+test=alloc +cases=build/eco/cases/bench",
      "+test=rates +cases=build/eco/cases/bench",
      "+test=uci_fail +cases=build/eco/cases/bench",
      "+test=core_reset +cases=build/eco/cases/bench",
      "+test=axi_reset +cases=build/eco/cases/bench",
      "+test=both_resets +cases=build/eco/cases/bench",
      "+test=reset_phases +cases=build/eco/cases/bench",
      "+test=idle_reset +cases=build/eco/cases/bench",
      "+test=reset_valid +cases=build/eco/cases/bench",
      "+test=reset_burst +cases=build/eco/cases/bench",
      "+test=groups +cases=build/eco/cases/bench"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/aulrx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An FPGA Approach for SNR Estimation Using Phase-Only Data (University of Arkansas, 1999)"
    ]
  }
}
