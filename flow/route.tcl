# Demapper routing

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {stage} {
    foreach scene {slow fast shift_slow shift_fast} {
        set found [sta::find_scene $scene]
        puts [format "%s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $scene \
            [expr {1e9 * [sta::worst_slack_scene $found max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
            [expr {1e9 * [sta::worst_slack_scene $found min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $found min]}]]
    }
}

# Keep signals on Metal1 to Metal5
# TopMetal1 carries the supply straps alone, and TopMetal2 belongs to the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Set the routing capacity per layer
# Metal1 holds the cell pins and rails and gives little room. The crowded lower layers get
# the larger cuts so that detailed routing spreads onto Metal4 and Metal5.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# The router writes its congestion report only when edges stay over capacity, so an empty
# one is left in its place first.
set congestion_report $::env(RESULTS_DIR)/5_route_congestion.rpt
close [open $congestion_report w]
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_slack route

# Stop here when only the global routes are judged
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
    write_db $::env(RESULTS_DIR)/5_global_route.odb
    exit
}

# Repair timing on the global routes
# The lines around it mark the router's report of the repaired routes for the overflow check.
puts "route: repair on the global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# HOLD_REPAIR_ROUTE = 0 leaves hold to the timing ECO's extracted wires.
if {$::env(HOLD_REPAIR_ROUTE)} {
    set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] $sram_clocks
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    foreach mode {func shift} {
        set_mode $mode
        unset_clock_uncertainty -hold $sram_clocks
    }
    set_mode func
} else {
    puts "route: hold is left to the timing ECO"
}
detailed_placement
global_route -end_incremental
puts "route: global routes repaired"
estimate_parasitics -global_routing
report_slack route

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# Route in detail
detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# Check antennas again
# Detailed routing can change a net's layers, so the check is repeated on the real wires,
# and a net that fails it is repaired and routed once more.
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/5_route_antenna.rpt]
if {$antennas > 0} {
    puts "route: $antennas antenna violations after detailed routing, repairing"
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    detailed_placement
    detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    set antennas [check_antennas -report_file $::env(RESULTS_DIR)/5_route_antenna.rpt]
}
puts "route: $antennas antenna violations"

# Count what the router left
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt -verbose 1

# Write the routed database
# It goes out before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_slack route
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_design_area
