# Hold buffers of a layout

set database $::env(HOLD_DB)

# List the hold buffers of a stage database alone
# The names tell at which stage each buffer of the final layout came in.
if {[info exists ::env(HOLD_NAMES)] && $::env(HOLD_NAMES) ne ""} {
    read_db $database
    set names [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { $inst getName } else continue
    }]]
    set handle [open $::env(HOLD_NAMES) w]
    puts $handle "# Written by scripts/hold_buffers.tcl from $database"
    foreach name $names {
        puts $handle $name
    }
    close $handle
    puts "hold: [llength $names] hold buffers in $database"
    exit 0
}

set corner $::env(HOLD_CORNER)
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set parasitics $::env(HOLD_SPEF)
puts "hold: reading $database with $parasitics at the $corner corner, $mode mode"

# Read one corner's views
# Each corner runs alone, because a session with both corners loaded gave the fast
# scene the slow corner's delays.
switch $corner {
    slow { set libraries $::env(LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { error "hold: unknown corner $corner" }
}
switch $mode {
    func { set constraints $::env(SDC_FILE) }
    shift { set constraints $::env(SHIFT_SDC_FILE) }
    default { error "hold: unknown mode $mode" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $parasitics

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc plain {name} {
    string map {\\ ""} $name
}

proc is_buffer {master} {
    regexp {^sg13g2_(buf|dlygate|inv)} $master
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a buffer's output through buffers to the pins it feeds
proc loads_below {inst} {
    set found {}
    set seen {}
    set stack [list [[output_of $inst] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [plain [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[is_buffer $master] && ![string match spare_* [$load getName]]} {
                lappend stack [[output_of $load] getNet]
            } else {
                lappend found [plain [$load getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    lsort -unique $found
}

# Read the hold buffers on a path and the delay each adds
# A buffer's share is its own delay and the wire behind it, up to the next pin.
proc path_buffers {points} {
    set shares {}
    for {set index 1} {$index < [llength $points] - 1} {incr index} {
        set pin [plain [get_full_name [get_property [lindex $points $index] pin]]]
        if {[regexp {^(hold\d+)/X$} $pin -> name]} {
            set before [get_property [lindex $points [expr {$index - 1}]] arrival]
            set after [get_property [lindex $points [expr {$index + 1}]] arrival]
            dict set shares $name [expr {$after - $before}]
        }
    }
    return $shares
}

# Find the clock pin that launches from a startpoint
# A register launches from its clock pin at the early arrival, an SRAM output from the
# clock pin of its own port, and an input port at its input delay.
proc launch_clock {start arrival} {
    set name [plain [get_full_name $start]]
    if {![string match */* $name]} {
        return [list $name $arrival]
    }
    set clocks [get_pins -of_objects [get_property $start instance] -filter "is_clock"]
    if {[llength $clocks] > 1} {
        set port [string index [lindex [split $name /] end] 0]
        set clocks [lmap pin $clocks { if {[get_name $pin] eq "${port}_CLK"} { set pin } else continue }]
    }
    if {[llength $clocks] != 1} {
        error "hold: no single clock pin launches from $name"
    }
    set pin [lindex $clocks 0]
    list [plain [get_full_name $pin]] [get_property $pin arrival_min_rise]
}

proc ns {value} {
    format %.4f $value
}

# List the endpoints that meet hold narrowly or miss it
# Run on a stage's database and the parasitics that the next stage times, this shows
# where that stage's hold repair had work.
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
    set handle [open $::env(HOLD_ENDS) w]
    puts $handle "# Written by scripts/hold_buffers.tcl from $database and $parasitics at the $corner corner, $mode mode"
    puts $handle [join {endpoint startpoint hold_slack_ns launch_pin launch_clock_ns capture_pin capture_clock_ns} \t]
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.3]
    foreach end $ends {
        set points [get_property $end points]
        lassign [launch_clock [get_property $end startpoint] [get_property [lindex $points 0] arrival]] launch_pin launch
        set target [$end target_clk_path]
        set capture_pin [plain [get_full_name [$target pin]]]
        puts $handle [join [list [plain [get_full_name [get_property $end endpoint]]] \
            [plain [get_full_name [get_property $end startpoint]]] [ns [get_property $end slack]] \
            $launch_pin [ns $launch] $capture_pin [ns [expr {[$target arrival] * 1e9}]]] \t]
    }
    close $handle
    puts "hold: [llength $ends] endpoints under 0.3 ns of hold slack written to $::env(HOLD_ENDS)"
}
if {![info exists ::env(HOLD_OUT)] || $::env(HOLD_OUT) eq ""} {
    exit 0
}

# Collect the hold buffers
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { set inst } else continue
}]]
if {![llength $buffers]} {
    puts "hold: FAIL, no hold buffer in $database"
    exit 1
}
puts "hold: [llength $buffers] hold buffers"

# Time every path through each buffer
# The worst hold path of each transition gives the slack with the buffer and, less its
# own share, the estimate without it. The paths to every endpoint give the launching
# registers and the other hold buffers that the same paths pass.
set handle [open $::env(HOLD_OUT) w]
puts $handle "# Written by scripts/hold_buffers.tcl from $database and $parasitics at the $corner corner, $mode mode"
puts $handle [join {buffer cell area_um2 x_um y_um loads endpoints startpoints worst_endpoint worst_startpoint
    hold_slack_ns share_ns hold_slack_without_ns setup_slack_ns launch_pin launch_clock_ns capture_pin
    capture_clock_ns data_delay_ns hold_delay_ns path_buffers} \t]
set unconstrained 0
set count 0
foreach inst $buffers {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set area [get_property [get_lib_cells */$cell] area]
    lassign [$inst getLocation] x y
    set out_pin [get_pins $name/[[[output_of $inst] getMTerm] getName]]
    set loads [loads_below $inst]

    set endpoints {}
    set startpoints {}
    set related {}
    set worst ""
    set without ""
    foreach edge {rise fall} {
        set ends [find_timing_paths -path_delay min -${edge}_through $out_pin -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            lappend endpoints [plain [get_full_name [get_property $end endpoint]]]
            lappend startpoints [plain [get_full_name [get_property $end startpoint]]]
            foreach {other share} [path_buffers [get_property $end points]] {
                if {$other ne $name} {
                    dict set related $other 1
                }
            }
        }
        if {![llength $ends]} {
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set points [get_property $end points]
        set shares [path_buffers $points]
        set share [dict get $shares $name]
        if {$without eq "" || $slack - $share < $without} {
            set without [expr {$slack - $share}]
            set without_share $share
        }
        if {$worst eq "" || $slack < [dict get $worst slack]} {
            set launch [lindex $points 0]
            set capture_pin ""
            set capture ""
            set target [$end target_clk_path]
            if {$target ne "NULL" && $target ne ""} {
                set capture_pin [plain [get_full_name [$target pin]]]
                set capture [expr {[$target arrival] * 1e9}]
            }
            lassign [launch_clock [get_property $end startpoint] [get_property $launch arrival]] launch_pin launch_arrival
            set data [expr {[get_property [lindex $points end] arrival] - $launch_arrival}]
            set worst [dict create slack $slack share $share \
                endpoint [plain [get_full_name [get_property $end endpoint]]] \
                startpoint [plain [get_full_name [get_property $end startpoint]]] \
                launch_pin $launch_pin launch $launch_arrival \
                capture_pin $capture_pin capture $capture data $data \
                hold_delay [tcl::mathop::+ 0.0 {*}[dict values $shares]]]
        }
    }

    set setup ""
    set ends [find_timing_paths -path_delay max -through $out_pin -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $ends]} {
        set setup [ns [get_property [lindex $ends 0] slack]]
    }

    if {$worst eq ""} {
        incr unconstrained
        set fields [list $name $cell $area [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
            [join $loads ,] - - - - none none none $setup - - - - - - -]
    } else {
        set fields [list $name $cell $area [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
            [join $loads ,] [join [lsort -unique $endpoints] ,] [join [lsort -unique $startpoints] ,] \
            [dict get $worst endpoint] [dict get $worst startpoint] [ns [dict get $worst slack]] \
            [ns $without_share] [ns $without] [expr {$setup eq "" ? "none" : $setup}] \
            [dict get $worst launch_pin] [ns [dict get $worst launch]] \
            [expr {[dict get $worst capture_pin] eq "" ? "-" : [dict get $worst capture_pin]}] \
            [expr {[dict get $worst capture] eq "" ? "-" : [ns [dict get $worst capture]]}] \
            [ns [dict get $worst data]] [ns [dict get $worst hold_delay]] \
            [expr {[dict size $related] ? [join [lsort -dictionary [dict keys $related]] ,] : "-"}]]
    }
    puts $handle [join $fields \t]
    incr count
    if {$count % 200 == 0} {
        puts "hold: $count of [llength $buffers] buffers timed"
    }
}
close $handle
puts "hold: [llength $buffers] buffers written to $::env(HOLD_OUT), $unconstrained without a timed hold path"

# Write the clock arrival of every register and SRAM clock pin
# Each sink also names the clock gate above it, so that a gate moved to another leaf
# can be traced to its registers. The input ports follow with the arrival that their
# input delay gives them.
if {[info exists ::env(HOLD_SINKS)] && $::env(HOLD_SINKS) ne ""} {
    set gates {}
    proc gate_above {net} {
        if {[dict exists $::gates [$net getName]]} {
            return [dict get $::gates [$net getName]]
        }
        set gate ""
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                set gate [plain [$inst getName]]
            } else {
                set input [$inst findITerm A]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set gate [gate_above [$input getNet]]
                }
            }
        }
        dict set ::gates [$net getName] $gate
        return $gate
    }
    set handle [open $::env(HOLD_SINKS) w]
    puts $handle "# Written by scripts/hold_buffers.tcl from $database and $parasitics at the $corner corner, $mode mode"
    puts $handle [join {pin early_ns late_ns gate} \t]
    set sinks 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set full [get_full_name $pin]
        set iterm [$block findITerm $full]
        set gate [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [gate_above [$iterm getNet]] : ""}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
            continue
        }
        puts $handle [join [list [plain $full] [ns $early] [ns $late] [expr {$gate eq "" ? "-" : $gate}]] \t]
        incr sinks
    }
    foreach port [all_inputs -no_clocks] {
        set early [get_property $port arrival_min_rise]
        set late [get_property $port arrival_max_rise]
        if {$early ne "" && $late ne "" && $early ne "INF" && $late ne "INF"} {
            puts $handle [join [list [plain [get_full_name $port]] [ns $early] [ns $late] -] \t]
        }
    }
    close $handle
    puts "hold: $sinks clock sinks written to $::env(HOLD_SINKS)"
}
puts "hold: done"
exit 0
