{
  "top": "sdm",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_sync.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_sram_256x32.sv",
    "rtl/sdm_sram_256x16.sv",
    "rtl/sdm_sym_in.sv",
    "rtl/sdm_llr_out.sv",
    "rtl/sdm_cfg_port.sv",
    "rtl/sdm_bist.sv",
    "rtl/sdm_select.sv",
    "rtl/sdm_lane.sv",
    "rtl/sdm_llr.sv",
    "rtl/sdm_regfile.sv",
    "rtl/sdm_ring_stats.sv",
    "rtl/sdm_update.sv",
    "rtl/sdm_regs.sv",
    "rtl/sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sdm_tb",
    "files": ["model/sdm_model.sv", "tb/sdm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdm_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_llr_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
