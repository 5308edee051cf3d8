# Clock insertion delay

set database $::env(INSERTION_DB)
set limit $::env(INSERTION_LIMIT)
puts "insertion: reading $database, limit $limit ns on core_clk at the slow corner"

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics
# Extracted SPEF is used where it is given; a database without it is timed on estimates.
if {[info exists ::env(INSERTION_SPEF_SLOW)] && $::env(INSERTION_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(INSERTION_SPEF_SLOW)
    read_spef -corner fast $::env(INSERTION_SPEF_FAST)
    puts "insertion: parasitics from $::env(INSERTION_SPEF_SLOW) and $::env(INSERTION_SPEF_FAST)"
} else {
    estimate_parasitics -placement
    puts "insertion: parasitics estimated from the placement"
}

# Collect the sinks
# SRAM clock pins are counted apart from the flop and latch clock pins.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_pins [get_pins -of_objects $macros -filter "is_clock"]
set sinks {}
foreach pin $sram_pins {
    lappend sinks [list $pin sram]
}
foreach pin [all_registers -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
        lappend sinks [list $pin flop]
    }
}
puts "insertion: [llength $sinks] clock pins, [llength $sram_pins] of them on SRAMs"

# Measure each sink at each corner
# The figure is the rising edge's arrival midway between the early and late derated times.
set figures {}
foreach scene {slow fast} {
    foreach sink $sinks {
        lassign $sink pin kind
        with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
        foreach clock {core_clk cfg_clk} {
            if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
                dict lappend figures [list $scene $clock $kind] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
            }
        }
    }
}

# Report the figures
set failed 0
puts [format "%-6s %-9s %-5s %6s %8s %8s %8s  %s" corner clock sinks count max_ns min_ns mean_ns latest]
foreach scene {slow fast} {
    foreach clock {core_clk cfg_clk} {
        foreach kind {flop sram} {
            set key [list $scene $clock $kind]
            if {![dict exists $figures $key]} {
                continue
            }
            set ranked [lsort -real -index 0 [dict get $figures $key]]
            set values [lmap entry $ranked { lindex $entry 0 }]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "%-6s %-9s %-5s %6d %8.3f %8.3f %8.3f  %s" $scene $clock $kind [llength $values] \
                [lindex $values end] [lindex $values 0] $mean [lindex $ranked end 1]]
            if {$scene eq "slow" && $clock eq "core_clk"} {
                foreach entry $ranked {
                    if {[lindex $entry 0] > $limit} {
                        puts [format "insertion: %s at %.3f ns is over %.3f ns" [lindex $entry 1] [lindex $entry 0] $limit]
                        incr failed
                    }
                }
            }
        }
    }
}

# Check that every clock was found
foreach clock {core_clk cfg_clk} {
    if {![dict exists $figures [list slow $clock flop]]} {
        puts "insertion: no sink of $clock was found"
        incr failed
    }
}

if {$failed} {
    puts "insertion: FAIL with $failed faults"
    exit 1
}
puts "insertion: PASS, every core_clk sink within $limit ns at the slow corner"
exit 0
