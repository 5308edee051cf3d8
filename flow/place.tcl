# Placement

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_3_pdn.odb

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PLACE_RUN_CHECKS)]} {
    source $::env(PLACE_RUN_CHECKS)
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pad the register file's flops
# The point table is an array of flops whose pins crowd Metal2, and global routing ran
# out of tracks there until each flop got a site of room on either side.
set padded [get_cells $::env(PLACE_PADDING_CELLS)]
set_placement_padding -instances $padded -left $::env(PLACE_PADDING_SITES) -right $::env(PLACE_PADDING_SITES)
puts "place: [llength $padded] cells padded by $::env(PLACE_PADDING_SITES) site on each side"

# First global placement
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Read the constraints strictly
# A query in the SDC that finds nothing is an error here, so that a renamed register
# cannot drop an exception without notice. Queries with -quiet are the timer's own, such
# as set_max_transition's look-up of the design name among the clocks.
set queries {get_cells get_pins get_ports get_clocks get_nets}
foreach query $queries {
    rename $query loose_$query
    proc $query {args} [format {
        set found [loose_%1$s {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "place: %1$s $args matches nothing"
        }
        return $found
    } $query]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
    rename $query {}
    rename loose_$query $query
}

# Place again with the chains and timing
# With -skip_io the placer leaves out its timing and routability aims, so a layout that
# needs them sets PLACE_SKIP_IO to 0; the pins are fixed either way. The placer's own
# repair is then turned off, because it buffers scan_en ahead of the scan enable tree and
# the repair below follows anyway.
set placement_options {}
if {$::env(PLACE_SKIP_IO)} {
    lappend placement_options -skip_io
} else {
    lappend placement_options -keep_resize_below_overflow 0
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
    if {$::env(PLACE_ROUTABILITY_TARGET) ne ""} {
        lappend placement_options -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET)
    }
}
global_placement -density $::env(PLACE_DENSITY) -incremental -timing_driven {*}$placement_options

# Buffer the ports
buffer_ports -inputs -outputs

# Build the scan enable tree
# The constraints hold scan_en constant, so the repair below would only string a chain of
# buffers for fanout; a tree of equal depth keeps its arrival even over the die.
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Repair slew, capacitance and fanout
# The placed wires are estimates, so slew is repaired with a margin below the limit.
# scan_en is held at 0 by the constraints, which would leave its net of every scan flop
# unbuffered, so it is freed for this step and held again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_connect

# Repair setup on the placed wires
# The slowest paths at this stage are long nets behind small drivers, so sizing and
# buffering them now keeps the placer's picture of timing close to the routed one.
repair_timing -setup -skip_pin_swap

# Add the spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $::env(RESULTS_DIR)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(RESULTS_DIR)/place_hold.rpt
foreach clock {core_clk cfg_clk} {
    set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
    puts [format "place: %s setup WNS %.3f ns from %s to %s" $clock [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "place: setup TNS %.3f ns, hold WNS %.3f ns before the clock tree" \
    [total_negative_slack -max] [worst_slack -min]]

# Check the placed design
# The flow stops on an unconstrained endpoint, an unplaced or overlapping macro, or a
# supply pin off its net.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {(\d+) unconstrained endpoints} $unconstrained -> count] && $count > 0} {
    puts $unconstrained
    error "place: $count unconstrained endpoints"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            error "place: macro [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "place: macro [$inst getName] leaves the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "place: macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "place: [llength [$block getInsts]] instances placed, checks passed"

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
