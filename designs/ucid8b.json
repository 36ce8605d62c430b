{
  "top": "ucid8_top",
  "files": [
    "build/ucid8b/src/rtl/ucid_apb.sv",
    "build/ucid8b/src/rtl/ucid_apb_core.sv",
    "build/ucid8b/src/rtl/ucid_apb_regs.sv",
    "build/ucid8b/src/rtl/ucid_buf.sv",
    "build/ucid8b/src/rtl/ucid_clock_gate.sv",
    "build/ucid8b/src/rtl/ucid_comb.sv",
    "build/ucid8b/src/rtl/ucid_corr.sv",
    "build/ucid8b/src/rtl/ucid_dec.sv",
    "build/ucid8b/src/rtl/ucid_in.sv",
    "build/ucid8b/src/rtl/ucid_out.sv",
    "build/ucid8b/src/rtl/ucid_path.sv",
    "build/ucid8b/src/rtl/ucid_path_lane.sv",
    "build/ucid8b/src/rtl/ucid_pctl.sv",
    "build/ucid8b/src/rtl/ucid_polar.sv",
    "build/ucid8b/src/rtl/ucid_polar_chan.sv",
    "build/ucid8b/src/rtl/ucid_polar_jinv.sv",
    "build/ucid8b/src/rtl/ucid_polar_map.sv",
    "build/ucid8b/src/rtl/ucid_polar_pinv_rom.sv",
    "build/ucid8b/src/rtl/ucid_polar_rank_rom.sv",
    "build/ucid8b/src/rtl/ucid_polar_walk_rom.sv",
    "build/ucid8b/src/rtl/ucid_prune.sv",
    "build/ucid8b/src/rtl/ucid_psf.sv",
    "build/ucid8b/src/rtl/ucid_reset_sync.sv",
    "build/ucid8b/src/rtl/ucid_rm.sv",
    "build/ucid8b/src/rtl/ucid_rm_basis.sv",
    "build/ucid8b/src/rtl/ucid_rm_fht.sv",
    "build/ucid8b/src/rtl/ucid_rm_max.sv",
    "build/ucid8b/src/rtl/ucid_sram.sv",
    "build/ucid8b/src/rtl/ucid_sync.sv",
    "build/ucid8b/src/rtl/ucid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ucid_tb",
    "files": [
      "build/ucid8b/src/tb/ucid_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ucid8b/src/tests/cases/ucid8"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=rm",
      "+test=polar",
      "+test=dtx",
      "+test=errors",
      "+test=normalize",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=backpressure +cases=polar +seed=7",
      "+test=backpressure +cases=errors +seed=11"
    ],
    "defines": [
      "UCID_EIGHT_PATHS"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ucid8b/src/model/ucid_model.py",
  "macros": [
    "fakeram7_64x256",
    "ucid8_psf"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ucid_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_polar1024_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "UCID_EIGHT_PATHS"
  ]
}
