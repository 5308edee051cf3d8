# Demapper functional mode

source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Speed grade
# SDM_GRADE selects the grade: 133 (the default) runs core_clk at 7.5 ns, 150 at 6.666 ns.
# The flow exports it, and each grade's sign-off configuration sets it for this mode.
if {![info exists ::env(SDM_GRADE)] || $::env(SDM_GRADE) eq "133"} {
    set core_period 7.5
} elseif {$::env(SDM_GRADE) eq "150"} {
    set core_period 6.666
} else {
    error "func.sdc: unknown speed grade SDM_GRADE=$::env(SDM_GRADE), expected 133 or 150"
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# Test inputs held for function
# Scan shift and the reset bypass are off in this mode; shift.sdc times them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Transition limits
# The plan derives both from the slow corner's tables; the flow repairs to them at every
# stage, and the clock limit holds on every pin of both trees.
set_max_transition 0.64 [current_design]
set_max_transition 0.2 -clock_path [get_clocks {core_clk cfg_clk}]

# Symbol input from carrier recovery
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 3.4 [get_ports {sym_valid sym_i[*] sym_q[*] sym_frame_start sym_modcod[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {sym_valid sym_i[*] sym_q[*] sym_frame_start sym_modcod[*]}]
set_output_delay {*}$core_edge -max 3.4 [get_ports sym_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports sym_ready]

# LLR output to the decoder
set_output_delay {*}$core_edge -max 3.75 [get_ports {llr_valid llr_data[*] llr_frame_start llr_modcod[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {llr_valid llr_data[*] llr_frame_start llr_modcod[*]}]
set_input_delay {*}$core_edge -max 3.75 [get_ports llr_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports llr_ready]

# SRAM test port
set_input_delay {*}$core_edge -max 3.75 [get_ports {bist_en bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {bist_en bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*]}]
set_output_delay {*}$core_edge -max 3.75 [get_ports {bist_dout[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {bist_dout[*]}]

# Scan ports outside shift
# The chains end on functional flops, and the ports take the test port budget here to stay
# constrained. Chain 0 begins with the cfg_clk flops, and its input counts from cfg_clk.
set cfg_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_edge -max 3.75 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -max 3.75 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 3.75 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Register port
set_input_delay {*}$cfg_edge -max 8.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_edge -max 8.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Register port crossings
# The request, acknowledge and busy flags cross through two-flop synchronizers, and the
# held address, data and write flag (and the returned read data) are stable while the
# synchronized flag that qualifies them is seen. Each path is bounded to one core_clk
# period, which is shorter than either synchronizer's latency, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_cfg_port.hold_*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_cfg_port.hold_*}] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_cfg_port.reg_rdata*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_cfg_port.reg_rdata*}]
set_max_delay $core_period -ignore_clock_latency -to [get_pins {*sync.meta*/D}]
set_false_path -hold -to [get_pins {*sync.meta*/D}]

# Scan lockup latch
# In this mode the latch after the cfg_clk segment of chain 0 only feeds a scan data pin
# that scan_en = 0 deselects, yet the timer still checks it across the clocks. It is
# bounded like the other crossings; shift.sdc times it as a plain path.
set_max_delay $core_period -ignore_clock_latency -from [get_cells scan_lockup]
set_false_path -hold -from [get_cells scan_lockup]

# Asynchronous resets
# Both resets assert at any time and are released through synchronizers inside the block.
# They get a bound instead of an input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
