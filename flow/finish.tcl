# Demapper finish

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(FINISH_FROM).odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill the rows
# Plain fill cells only, because the kit's decap cells break rule M1.b. A metal-only change
# keeps the fill of its base.
if {$::env(FINISH_FILL)} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}
check_placement -verbose

# Write the layout
# The database and DEF go out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/final.v
write_sdc $::env(RESULTS_DIR)/final.sdc

# Extract the parasitics
# The rules give nominal RC. The slow corner takes the capacitance 12% up and the fast
# corner 12% down, by the SPEF's capacitance unit. The cut layers take the tech LEF's
# resistance (flow/via_resistance.tcl).
source flow/via_resistance.tcl
use_lef_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
set handle [open $::env(RESULTS_DIR)/final.spef]
set nominal [read $handle]
close $handle
foreach corner {slow fast} scale {1.12 0.88} {
    set handle [open $::env(RESULTS_DIR)/final_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $handle
    foreach scene [list $corner shift_$corner] {
        read_spef -corner $scene $::env(RESULTS_DIR)/final_$corner.spef
    }
}
puts "finish: wrote final_slow.spef and final_fast.spef"

# Report
foreach scene {slow fast shift_slow shift_fast} {
    set found [sta::find_scene $scene]
    puts [format "finish: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $scene \
        [expr {1e9 * [sta::worst_slack_scene $found max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
        [expr {1e9 * [sta::worst_slack_scene $found min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $found min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
