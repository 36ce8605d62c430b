{
  "top": "ucid8_psf",
  "files": [
    "rtl/ucid_psf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ucid_tb",
    "files": [
      "rtl/ucid_apb.sv",
      "rtl/ucid_apb_core.sv",
      "rtl/ucid_apb_regs.sv",
      "rtl/ucid_buf.sv",
      "rtl/ucid_clock_gate.sv",
      "rtl/ucid_comb.sv",
      "rtl/ucid_corr.sv",
      "rtl/ucid_dec.sv",
      "rtl/ucid_in.sv",
      "rtl/ucid_out.sv",
      "rtl/ucid_path.sv",
      "rtl/ucid_path_lane.sv",
      "rtl/ucid_pctl.sv",
      "rtl/ucid_polar.sv",
      "rtl/ucid_polar_chan.sv",
      "rtl/ucid_polar_jinv.sv",
      "rtl/ucid_polar_map.sv",
      "rtl/ucid_polar_pinv_rom.sv",
      "rtl/ucid_polar_rank_rom.sv",
      "rtl/ucid_polar_walk_rom.sv",
      "rtl/ucid_prune.sv",
      "rtl/ucid_reset_sync.sv",
      "rtl/ucid_rm.sv",
      "rtl/ucid_rm_basis.sv",
      "rtl/ucid_rm_fht.sv",
      "rtl/ucid_rm_max.sv",
      "rtl/ucid_sram.sv",
      "rtl/ucid_sync.sv",
      "rtl/ucid_top.sv",
      "macros/fakeram7_64x256.sv",
      "tb/ucid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ucid8"
    ],
    "seconds": 20,
    "instance": "dut.u_polar.u_psf",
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
  "model": "model/ucid_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ucid_psf_func.sdc"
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
