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
    "rtl/sdm_regs.sv",
    "rtl/sdm_update.sv",
    "rtl/sdm_ring_stats.sv",
    "rtl/sdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdm_tb",
    "files": [
      "model/sdm_model.sv",
      "tb/sdm_stimulus.sv",
      "tb/sdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=orders +seed=2",
      "+test=backpressure +seed=3",
      "+test=slots +seed=4",
      "+test=freeze +seed=5",
      "+test=refresh +seed=6",
      "+test=core_reset +seed=7",
      "+test=cfg_reset +seed=8",
      "+test=ack_reset +seed=9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=hold +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
