{
  "top": "gavia_ccm",
  "files": [
    "rtl/ccm_pkg.sv",
    "rtl/ccm_cfg_bridge.sv",
    "rtl/ccm_clock_gate.sv",
    "rtl/ccm_corr_accum.sv",
    "rtl/ccm_frame_sig.sv",
    "rtl/ccm_gradient.sv",
    "rtl/ccm_loader.sv",
    "rtl/ccm_normalizer.sv",
    "rtl/ccm_record.sv",
    "rtl/ccm_ref_read.sv",
    "rtl/ccm_regs.sv",
    "rtl/ccm_reset_sync.sv",
    "rtl/ccm_sram.sv",
    "rtl/ccm_sync.sv",
    "rtl/ccm_warp_coord.sv",
    "rtl/ccm_warp_fetch.sv",
    "rtl/ccm_warp_interp.sv",
    "rtl/ccm_warp_seq.sv",
    "rtl/gavia_ccm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gavia_ccm_tb",
    "files": ["tb/gavia_ccm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset +then=reg_core_reset",
      "+test=cfg_reset +then=reg_cfg_reset",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=protocol",
      "+test=backpressure",
      "+test=clamp",
      "+test=lanes",
      "+test=frozen",
      "+test=commit",
      "+test=known",
      "+test=regmap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccm_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
