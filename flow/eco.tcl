# Demapper timing ECO

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Load the parasitics
# They come from a separate extraction of this routed database, or from sign-off's SPEF
# where that is named, so that this session keeps the router's patches.
proc load_parasitics {slow fast} {
    foreach scene {slow shift_slow} {
        read_spef -corner $scene $slow
    }
    foreach scene {fast shift_fast} {
        read_spef -corner $scene $fast
    }
    puts "eco: parasitics from $slow and $fast"
}

# Count the violations
proc count_violations {} {
    set counts [dict create \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    foreach scene {slow fast shift_slow shift_fast} {
        set found [sta::find_scene $scene]
        set setup [expr {1e9 * [sta::worst_slack_scene $found max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $found min]}]
        dict set counts ${scene}_setup [format %.3f $setup]
        dict set counts ${scene}_hold [format %.3f $hold]
        puts [format "eco: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $scene \
            $setup [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
            $hold [expr {1e9 * [sta::total_negative_slack_scene_cmd $found min]}]]
    }
    puts "eco: [dict get $counts slew] slew, [dict get $counts capacitance] capacitance, [dict get $counts fanout] fanout violations"
    return $counts
}

load_parasitics $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)
set counts [count_violations]

# Repair where a margin is short
# Global routing foretells some long wires poorly, so the extracted slack can fall short of
# what the route stage repaired to.
set failing [expr {[dict get $counts slew] + [dict get $counts capacitance] > 0}]
foreach scene {slow fast shift_slow shift_fast} {
    if {[dict get $counts ${scene}_setup] < $::env(ECO_SETUP_MARGIN) ||
            [dict get $counts ${scene}_hold] < $::env(HOLD_MARGIN)} {
        set failing 1
    }
}

# Keep the routed database where every margin holds
# It is copied, so that the database stays exactly the routed one.
if {!$failing} {
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/eco.odb
    file mtime $::env(RESULTS_DIR)/eco.odb [clock seconds]
    puts "eco: nothing to repair, the routed database is kept"
} else {
    # Note each cell and each net's pins before the repair
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }

    # Repair on the extracted wires
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] $sram_clocks
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves
    foreach mode {func shift} {
        set_mode $mode
        unset_clock_uncertainty -hold $sram_clocks
    }
    set_mode func

    # Legalize the new, resized and moved cells alone
    # Every other cell is locked, so that the routed wires around it stay valid.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: [llength $changed] cells new, resized or moved"

    # Take the wires off every net whose pins changed or moved
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set now [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"

    # Route the changes
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1

    # Check antennas on the new wires
    set antennas [check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt]
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        detailed_placement
        detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        set antennas [check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt]
    }
    puts "eco: $antennas antenna violations"
    check_placement -verbose
    write_db $::env(RESULTS_DIR)/eco.odb
    puts "eco: repaired database written, the finish stage times it on new parasitics"
}
