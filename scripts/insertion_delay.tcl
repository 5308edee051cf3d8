# Clock insertion delay

set database $::env(INSERTION_DB)
set corner $::env(INSERTION_CORNER)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : ""}]
puts "insertion: reading $database at the $corner corner"

# Read the corner's views
# Each corner is read in a session of its own, so that no figure mixes the corners.
switch $corner {
    slow { set libraries $::env(LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { error "insertion: unknown corner $corner" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics
# Extracted SPEF is used where it is given; a database without it is timed on estimates.
if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
    read_spef $::env(INSERTION_SPEF)
    puts "insertion: parasitics from $::env(INSERTION_SPEF)"
} else {
    estimate_parasitics -placement
    puts "insertion: parasitics estimated from the placement"
}

proc clock_pin_of {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "insertion: [get_full_name $inst] has no clock pin"
}

# Collect the flops
set groups [dict create flops {} sram-write {} sram-read {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} {
        dict lappend groups flops $pin
    }
}

# Sort the SRAM clock pins by port
# A port whose write enable is tied low reads, one whose read enable is tied low writes, and
# a port with neither tied counts as both.
foreach macro [get_cells -filter "is_memory"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
        set port [lindex [split [get_property $pin name] _] 0]
        set tied {}
        foreach enable {WEN REN} {
            with_output_to_variable text {report_constant [get_pins [get_full_name $macro]/${port}_$enable]}
            if {[regexp "\\m${port}_$enable 0\\M" $text]} {
                lappend tied $enable
            }
        }
        if {"REN" ni $tied} {
            dict lappend groups sram-read $pin
        }
        if {"WEN" ni $tied} {
            dict lappend groups sram-write $pin
        }
    }
}

# Trace the port registers
# Inputs are followed forward through logic to the first flop, outputs back to the last one.
# A clock gate whose enable comes from an input is kept apart, because its clock pin sits
# above the flops of its branch.
set interfaces {
    symbol {{sym_valid sym_i[*] sym_q[*] sym_frame_start sym_modcod[*]} {sym_ready}}
    llr {{llr_ready} {llr_valid llr_data[*] llr_frame_start llr_modcod[*]}}
    register {{reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}}
}
foreach {interface ports} $interfaces {
    lassign $ports inputs outputs
    set flops {}
    set gates {}
    foreach end [get_fanout -from [get_ports $inputs] -endpoints_only] {
        if {[get_property $end is_port]} {
            continue
        }
        set inst [get_property $end instance]
        set clock_pin [clock_pin_of $inst]
        if {[get_property $inst is_memory]} {
            puts "insertion: [get_full_name $end] at the $interface port is an SRAM pin and is left out"
        } elseif {[get_property $inst is_clock_gate]} {
            dict set gates [get_full_name $clock_pin] $clock_pin
        } else {
            dict set flops [get_full_name $clock_pin] $clock_pin
        }
    }
    foreach start [get_fanin -to [get_ports $outputs] -startpoints_only] {
        if {![get_property $start is_port]} {
            dict set flops [get_full_name $start] $start
        }
    }
    puts "insertion: $interface port, flops [dict size $flops], clock gate enables [dict size $gates]"
    dict set groups $interface-port [dict values $flops]
    if {[dict size $gates]} {
        dict set groups $interface-gates [dict values $gates]
    }
}

# Measure the arrivals
# The figure is the rising edge's arrival midway between the early and late derated times.
set figures {}
set unclocked 0
dict for {group pins} $groups {
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 6 $pin}
        set clocked 0
        foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text] {
            dict lappend figures [list $clock $group] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
            set clocked 1
        }
        if {!$clocked} {
            puts "insertion: [get_full_name $pin] in $group gets no clock edge"
            incr unclocked
        }
    }
}

# Report the figures
set failed $unclocked
puts [format "%-6s %-9s %-14s %6s %8s %8s %8s %8s" corner clock group count min_ns mean_ns max_ns skew_ns]
foreach clock {core_clk cfg_clk} {
    foreach group [dict keys $groups] {
        set key [list $clock $group]
        if {![dict exists $figures $key]} {
            continue
        }
        set ranked [lsort -real -index 0 [dict get $figures $key]]
        set values [lmap entry $ranked {lindex $entry 0}]
        set least [lindex $values 0]
        set most [lindex $values end]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-6s %-9s %-14s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock $group [llength $values] \
            $least $mean $most [expr {$most - $least}]]
        puts "insertion: latest $clock sink in $group is [lindex $ranked end 1]"
        if {$limit ne "" && $group in {flops sram-write sram-read}} {
            foreach entry $ranked {
                if {[lindex $entry 0] > $limit} {
                    puts [format "insertion: %s at %.3f ns is over %.3f ns" [lindex $entry 1] [lindex $entry 0] $limit]
                    incr failed
                }
            }
        }
    }
}

# Check that every group was found
foreach key {{core_clk flops} {cfg_clk flops} {core_clk sram-write} {core_clk sram-read}
        {core_clk symbol-port} {core_clk llr-port} {cfg_clk register-port}} {
    if {![dict exists $figures $key]} {
        puts "insertion: no [lindex $key 1] sink of [lindex $key 0] was found"
        incr failed
    }
}

if {$failed} {
    puts "insertion: FAIL with $failed faults at the $corner corner"
    exit 1
}
if {$limit ne ""} {
    puts "insertion: PASS at the $corner corner, every flop and SRAM clock pin within $limit ns"
} else {
    puts "insertion: PASS at the $corner corner, every group measured"
}
exit 0
