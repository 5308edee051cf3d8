rtl/sdm_pkg.sv
rtl/sdm_clock_gate.sv
rtl/sdm_sync.sv
rtl/sdm_reset_sync.sv
rtl/sdm_sram_256x32.sv
rtl/sdm_sram_256x16.sv
rtl/sdm_sym_in.sv
rtl/sdm_llr_out.sv
rtl/sdm_cfg_port.sv
rtl/sdm_bist.sv
rtl/sdm_select.sv
rtl/sdm_lane.sv
rtl/sdm_llr.sv
rtl/sdm_regfile.sv
rtl/sdm_regs.sv
rtl/sdm_update.sv
rtl/sdm_ring_stats.sv
rtl/sdm.sv
