# Demapper hold buffer trim

set step $::env(HOLD_TRIM_STEP)
if {$step eq "time" && $::env(HOLD_TRIM_SCENE) ne "all"} {
    # Time one corner and mode in a session of its own
    # The constraints count the port delays from a register clock pin near the mean
    # arrival, and a session with both corners takes one pin for both. Sign-off times each
    # corner and mode alone, with the pin of that corner, and at the ports of release 1.5's
    # layout the two differed by up to 0.038 ns. The ECO and finish stages time both
    # corners at once, so the check reads both kinds of session.
    set scene $::env(HOLD_TRIM_SCENE)
    set scenes [list $scene]
    set corner [string map {shift_ ""} $scene]
    define_corners $scene
    foreach lib [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}] {
        read_liberty $lib
    }
    read_db $::env(HOLD_TRIM_INPUT)
    set ::clock_tree_built 1
    read_sdc [expr {[string match shift_* $scene] ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef [expr {$corner eq "slow" ? $::env(HOLD_TRIM_SPEF_SLOW) : $::env(HOLD_TRIM_SPEF_FAST)}]
} else {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    read_db $::env(HOLD_TRIM_INPUT)
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set_mode func
    source $::env(PLATFORM_DIR)/setRC.tcl
    set scenes {slow fast shift_slow shift_fast}

    # Load the parasitics of this database
    foreach scene {slow shift_slow} {
        read_spef -corner $scene $::env(HOLD_TRIM_SPEF_SLOW)
    }
    foreach scene {fast shift_fast} {
        read_spef -corner $scene $::env(HOLD_TRIM_SPEF_FAST)
    }
}
set block [ord::get_db_block]
puts "hold-trim: $step on $::env(HOLD_TRIM_INPUT) with $::env(HOLD_TRIM_SPEF_SLOW) and $::env(HOLD_TRIM_SPEF_FAST)"

proc ns {value} {
    format %.6f [expr {$value * 1e9}]
}

# Write the timing report
# Every endpoint of the given list is written for each scene, and with it every endpoint
# of the design under HOLD_TRIM_WATCH of hold or setup slack in any scene. A dash stands
# for a scene in which the endpoint has no check. The slacks are the constraints' own,
# without the SRAM margin.
proc write_timing {file listed} {
    set handle [open $file w]
    puts $handle "# Written by flow/hold_trim.tcl ($::step) from $::env(HOLD_TRIM_INPUT), $::env(HOLD_TRIM_SPEF_SLOW) and $::env(HOLD_TRIM_SPEF_FAST)"
    foreach scene $::scenes {
        set found [sta::find_scene $scene]
        puts $handle [join [list worst $scene [ns [sta::worst_slack_scene $found max]] [ns [sta::worst_slack_scene $found min]]] \t]
    }
    set ends {}
    foreach name $listed {
        set object [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
        dict set ends [get_full_name $object] $object
    }
    foreach delay {min max} {
        foreach end [find_timing_paths -path_delay $delay -scenes $::scenes -slack_max $::env(HOLD_TRIM_WATCH) \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set object [get_property $end endpoint]
            dict set ends [get_full_name $object] $object
        }
    }
    set figures {}
    if {[dict size $ends]} {
        foreach scene $::scenes {
            foreach delay {min max} {
                foreach end [find_timing_paths -path_delay $delay -scenes $scene -to [dict values $ends] \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    dict set figures [get_full_name [get_property $end endpoint]] $scene $delay [ns [$end slack]]
                }
            }
        }
    }
    dict for {name object} $ends {
        set sram 0
        if {[string match */* $name] && [string match RM_IHPSG13_* [get_property [get_property $object instance] ref_name]]} {
            set sram 1
        }
        foreach scene $::scenes {
            set row [list end $name $scene]
            foreach delay {min max} {
                if {[dict exists $figures $name $scene $delay]} {
                    lappend row [dict get $figures $name $scene $delay]
                } else {
                    lappend row -
                }
            }
            lappend row $sram
            puts $handle [join $row \t]
        }
    }
    close $handle
    puts "hold-trim: [dict size $ends] endpoints written to $file"
}

proc design_worst {label} {
    foreach scene $::scenes {
        set found [sta::find_scene $scene]
        puts [format "hold-trim: %s %s setup wns %.4f, hold wns %.4f" $label $scene \
            [expr {1e9 * [sta::worst_slack_scene $found max]}] [expr {1e9 * [sta::worst_slack_scene $found min]}]]
    }
}

# Time a database
# Before the trim, every endpoint behind a hold buffer is written. After it, the endpoints
# come from the list of removed buffers, and a buffer of the list must be gone from the
# database unless the list of those put back names it.
proc read_names {file column} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        lappend names [lindex [split $line \t] $column]
    }
    close $handle
    return [lrange $names 1 end]
}

if {$step eq "time"} {
    design_worst "timed"
    set listed {}
    if {$::env(HOLD_TRIM_REMOVED) eq ""} {
        set outputs [lmap inst [$block getInsts] {
            if {[regexp {^hold\d+$} [$inst getName]]} { get_pins [$inst getName]/X } else continue
        }]
        set listed [lmap pin [get_fanout -from $outputs -endpoints_only] { get_full_name $pin }]
    } else {
        set put_back [read_names $::env(HOLD_TRIM_PUT_BACK) 0]
        foreach name [read_names $::env(HOLD_TRIM_REMOVED) 0] endpoints [read_names $::env(HOLD_TRIM_REMOVED) 9] {
            set found [expr {[$block findInst $name] ne "NULL"}]
            if {$found != ($name in $put_back)} {
                puts "hold-trim: FAIL, $name is [expr {$found ? "still" : "not"}] in $::env(HOLD_TRIM_INPUT)"
                exit 1
            }
            if {$endpoints ne "-"} {
                lappend listed {*}[split $endpoints ,]
            }
        }
    }
    write_timing $::env(HOLD_TRIM_REPORT) [lsort -unique $listed]
    exit 0
}

# Note each net's pins before any change
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

# Take a hold buffer out of its path, or put it back
# The loads of the buffer's output net move to its input net, which keeps its name. Where
# the output net carries a port, the port's net stays instead and takes the driver and
# the other loads of the input net. The buffer stays in the database, unconnected, until
# its removal is kept, so that a removal can be taken back with the names it had.
proc detach {inst} {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[llength [$out_net getBTerms]]} {
        set moved [lmap iterm [$in_net getITerms] { if {$iterm ne $input} { set iterm } else continue }]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $out_net
        }
        $output disconnect
        set kept output
    } else {
        set moved [lmap iterm [$out_net getITerms] { if {$iterm ne $output} { set iterm } else continue }]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $in_net
        }
        set kept input
    }
    $input disconnect
    return [list $inst $in_net $out_net $kept $moved]
}

proc attach {record} {
    lassign $record inst in_net out_net kept moved
    set home [expr {$kept eq "output" ? $in_net : $out_net}]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $home
    }
    [$inst findITerm A] connect $in_net
    if {$kept eq "output"} {
        [$inst findITerm X] connect $out_net
    }
}

# Collect the endpoints that a driver leads to under a slack in ns
# Each endpoint gets its worst slack over the scenes, in seconds, less what its port
# delays give it over sign-off's session of that scene. An input port starts its paths,
# so it is searched from rather than through.
proc short_ends {driver delay threshold} {
    set found {}
    set from [expr {[get_property $driver is_port] ? "-from" : "-through"}]
    foreach scene $::scenes {
        set widest [expr {$threshold + [dict get $::widest $delay] * 1e9}]
        foreach end [find_timing_paths -path_delay $delay $from $driver -scenes $scene -slack_max $widest \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $end endpoint]]
            set slack [$end slack]
            if {[dict exists $::offsets $delay $scene $name]} {
                set slack [expr {$slack - [dict get $::offsets $delay $scene $name]}]
            }
            if {$slack < $threshold * 1e-9 && (![dict exists $found $name] || $slack < [dict get $found $name])} {
                dict set found $name $slack
            }
        }
    }
    return $found
}

# Name the endpoints that a trial made worse
# An endpoint already short before the trial may stay so, no worse than it was.
proc worse_ends {before after} {
    set worse {}
    dict for {name slack} $after {
        if {![dict exists $before $name] || $slack < [dict get $before $name] - 1e-13} {
            lappend worse $name
        }
    }
    return $worse
}

proc limit_violations {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Read the worst slacks of the design, in seconds
proc worst_slacks {} {
    set worst {}
    foreach scene $::scenes {
        set found [sta::find_scene $scene]
        dict set worst $scene [list [sta::worst_slack_scene $found min] [sta::worst_slack_scene $found max]]
    }
    return $worst
}

# Check the whole design against the thresholds
# A trial passes where no scene's worst slack falls under both the threshold and what it
# was before the trials. This catches what the search from the driver might miss.
proc design_short {floors} {
    dict for {scene worst} [worst_slacks] {
        lassign $worst hold setup
        lassign [dict get $floors $scene] hold_floor setup_floor
        if {$hold < $hold_floor - 1e-13 || $setup < $setup_floor - 1e-13} {
            return $scene
        }
    }
    return ""
}

if {$step eq "trim"} {
    design_worst "before"

    # Read the offsets of the port paths
    # Sign-off's session of each corner and mode gave the before reports. Where this
    # session's slack of an endpoint is the larger, the trials take the difference off, so
    # that an endpoint keeps its margin both here, as the ECO and finish stages time it,
    # and in sign-off.
    set single {}
    foreach file $::env(HOLD_TRIM_BEFORE) {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "end"} {
                lassign $fields - name scene hold setup
                dict set single $name $scene [list $hold $setup]
            }
        }
        close $handle
    }
    set offsets [dict create min {} max {}]
    set widest [dict create min 0.0 max 0.0]
    set objects [lmap name [dict keys $single] { expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]} }]
    foreach scene $scenes {
        foreach delay {min max} column {0 1} {
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -to $objects \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set name [get_full_name [get_property $end endpoint]]
                if {![dict exists $single $name $scene]} {
                    continue
                }
                set other [lindex [dict get $single $name $scene] $column]
                if {$other ne "-" && [$end slack] - $other * 1e-9 > 1e-12} {
                    set offset [expr {[$end slack] - $other * 1e-9}]
                    dict set offsets $delay $scene $name $offset
                    dict set widest $delay [expr {max([dict get $widest $delay], $offset)}]
                }
            }
        }
    }
    puts [format "hold-trim: %d hold and %d setup slacks of this session are over sign-off's, by up to %.4f and %.4f ns" \
        [tcl::mathop::+ {*}[lmap scene $scenes { expr {[dict exists $offsets min $scene] ? [dict size [dict get $offsets min $scene]] : 0} }]] \
        [tcl::mathop::+ {*}[lmap scene $scenes { expr {[dict exists $offsets max $scene] ? [dict size [dict get $offsets max $scene]] : 0} }]] \
        [expr {[dict get $widest min] * 1e9}] [expr {[dict get $widest max] * 1e9}]]

    # Give the SRAM clock pins their own hold margin
    # A hold uncertainty of 0.05 ns plus the difference of the two margins and the SRAM guard
    # replaces the constraints' 0.05 ns there, so that one threshold holds for every endpoint.
    set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
    proc sram_margin {on} {
        foreach mode {func shift} {
            set_mode $mode
            if {$on} {
                set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN) +
                    $::env(HOLD_TRIM_SRAM_GUARD)}] $::sram_clocks
            } else {
                unset_clock_uncertainty -hold $::sram_clocks
            }
        }
        set_mode func
    }

    sram_margin 1
    set hold_threshold [expr {$::env(HOLD_MARGIN) + $::env(HOLD_TRIM_HOLD_GUARD)}]
    set setup_threshold $::env(HOLD_TRIM_SETUP_GUARD)
    set limits [limit_violations]
    set floors {}
    dict for {scene worst} [worst_slacks] {
        lassign $worst hold setup
        dict set floors $scene [list [expr {min($hold, $hold_threshold * 1e-9)}] [expr {min($setup, $setup_threshold * 1e-9)}]]
    }
    set dbu [$block getDefUnits]

    # List the hold buffers
    # Hold repair names its buffers holdN at every stage. Each one gets the endpoints of its
    # hold paths, its worst hold slack over the scenes less the threshold, and its own share
    # of that path's delay.
    set candidates {}
    set skipped 0
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if {[$inst isDoNotTouch] || $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" ||
                [$output getNet] eq "NULL" || ([llength [[$input getNet] getBTerms]] && [llength [[$output getNet] getBTerms]])} {
            puts "hold-trim: $name ([[$inst getMaster] getName]) is left in place"
            incr skipped
            continue
        }
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set surplus 1.0
        set share 0.0
        set endpoints {}
        foreach end [find_timing_paths -path_delay min -through [get_pins $name/X] -scenes $scenes \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            lappend endpoints [get_full_name [get_property $end endpoint]]
            set slack [expr {[$end slack] - $hold_threshold * 1e-9}]
            if {$slack < $surplus} {
                set surplus $slack
                set points [get_property $end points]
                for {set index 1} {$index < [llength $points] - 1} {incr index} {
                    if {[get_full_name [get_property [lindex $points $index] pin]] eq "$name/X"} {
                        set share [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] -
                            [get_property [lindex $points [expr {$index - 1}]] arrival]}]
                    }
                }
            }
        }
        lappend candidates [list $inst $surplus $share $area [lsort -unique $endpoints]]
    }
    puts "hold-trim: [llength $candidates] hold buffers to try, $skipped left in place"

    # Order the trials
    # The widest hold surplus goes first, and on one path the buffer with the least delay
    # of its own, so that a slack budget takes the most buffers.
    set candidates [lsort -real -increasing -index 2 $candidates]
    set candidates [lsort -real -decreasing -index 1 $candidates]

    # Time merged nets without wire
    # A merged net has no extracted wire until it is routed, and the placement estimate
    # leads a long net round the SRAMs: on release 1.5's layout it put 0.22 pF on one
    # address net and came out up to 0.32 ns late against the routed result at SRAM pins.
    # Without wire, the trials came within 0.01 ns of it at flops and 0.053 ns at SRAM pins
    # at the fast corner. Every other net keeps its extracted parasitics, which the check
    # below confirms.
    set extracted [worst_slacks]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set_layer_rc -layer [$layer getName] -resistance 0 -capacitance 0
        }
    }
    set_wire_rc -signal -resistance 0 -capacitance 0
    if {[worst_slacks] ne $extracted} {
        puts "hold-trim: FAIL, a net of $::env(HOLD_TRIM_INPUT) has no extracted parasitics"
        exit 1
    }

    # Try each removal on the timer
    # Every endpoint behind the driver of the buffer's input net is timed in all four scenes,
    # because the driver takes the buffer's loads.
    set started [clock seconds]
    set kept {}
    set counts [dict create hold 0 setup 0 limits 0 design 0]
    set tried 0
    foreach candidate $candidates {
        lassign $candidate inst surplus share area endpoints
        set name [$inst getName]
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            set driver_pin [get_ports [[lindex [[[$inst findITerm A] getNet] getBTerms] 0] getName]]
        } else {
            set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        }
        set hold_before [short_ends $driver_pin min $hold_threshold]
        set setup_before [short_ends $driver_pin max $setup_threshold]
        set record [detach $inst]
        set hold_worse [worse_ends $hold_before [short_ends $driver_pin min $hold_threshold]]
        set setup_worse [worse_ends $setup_before [short_ends $driver_pin max $setup_threshold]]
        set reason ""
        if {[llength $hold_worse]} {
            set reason hold
        } elseif {[llength $setup_worse]} {
            set reason setup
        } elseif {[limit_violations] ne $limits} {
            set reason limits
        } elseif {[set scene [design_short $floors]] ne ""} {
            set reason design
            puts "hold-trim: $name passed at its driver but not in the whole design at $scene"
        }
        if {$reason eq ""} {
            set worst ""
            if {[llength $endpoints]} {
                foreach end [find_timing_paths -path_delay min -to [lmap pin $endpoints {
                            expr {[string match */* $pin] ? [get_pins $pin] : [get_ports $pin]} }] \
                        -scenes $scenes -group_path_count 1000000 -endpoint_path_count 1] {
                    if {$worst eq "" || [$end slack] < $worst} {
                        set worst [$end slack]
                    }
                }
            }
            lappend kept [list $record $area $endpoints \
                [expr {[llength $endpoints] ? [format %.4f [expr {$surplus * 1e9}]] : "-"}] \
                [expr {$worst eq "" ? "-" : [format %.4f [expr {$worst * 1e9 - $hold_threshold}]]}]]
        } else {
            attach $record
            dict incr counts $reason
        }
        incr tried
        if {$tried % 200 == 0} {
            puts "hold-trim: $tried of [llength $candidates] tried, [llength $kept] removed, [expr {[clock seconds] - $started}] s"
        }
    }
    puts [format "hold-trim: %d of %d removals kept in %d s; %d short of hold, %d of setup, %d over a limit, %d short elsewhere" \
        [llength $kept] [llength $candidates] [expr {[clock seconds] - $started}] \
        [dict get $counts hold] [dict get $counts setup] [dict get $counts limits] [dict get $counts design]]
    sram_margin 0
    design_worst "estimated"
    write_timing $::env(HOLD_TRIM_ESTIMATE) [lsort -unique [concat {*}[lmap entry $kept { lindex $entry 2 }]]]
}

# Route the nets whose pins changed
# Every other net keeps its wires. The router's session sees the edits from the start.
proc route_changes {edit} {
    global block pins
    global_route -start_incremental
    uplevel 1 $edit
    set touched {}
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
    puts "hold-trim: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(HOLD_TRIM_DRC) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1

    # Check antennas on the new wires
    set antennas [check_antennas -report_file $::env(HOLD_TRIM_ANTENNA)]
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
        detailed_placement
        detailed_route -output_drc $::env(HOLD_TRIM_DRC) \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -verbose 1
        set antennas [check_antennas -report_file $::env(HOLD_TRIM_ANTENNA)]
    }
    puts "hold-trim: $antennas antenna violations"
    if {![file exists $::env(HOLD_TRIM_DRC)] || [file size $::env(HOLD_TRIM_DRC)] > 0} {
        puts "hold-trim: FAIL, the router left violations in $::env(HOLD_TRIM_DRC)"
        exit 1
    }
    check_placement -verbose
}

if {$step eq "trim"} {
    # Take back every kept removal and check the netlist against the one read
    foreach entry [lreverse $kept] {
        attach [lindex $entry 0]
    }
    foreach net [$block getNets] {
        if {[lsort [lmap iterm [$net getITerms] { $iterm getId }]] ne [dict get $pins [$net getName]]} {
            puts "hold-trim: FAIL, net [$net getName] did not come back to its pins"
            exit 1
        }
    }

    # Remove the kept buffers for good
    # Each one is taken out again in the order of the trials, and its unconnected
    # instance and the net that it left empty are deleted.
    set handle [open $::env(HOLD_TRIM_REMOVED) w]
    puts $handle "# Written by flow/hold_trim.tcl from $::env(HOLD_TRIM_INPUT), $::env(HOLD_TRIM_SPEF_SLOW) and $::env(HOLD_TRIM_SPEF_FAST)"
    puts $handle [join {buffer cell area_um2 x y orient kept_side kept_net removed_net endpoints moved surplus_before_ns surplus_estimate_ns} \t]
    set area 0.0
    route_changes {
        foreach entry $kept {
            lassign $entry record buffer_area endpoints before estimate
            lassign [detach [lindex $record 0]] inst in_net out_net kept_side moved
            lassign [$inst getLocation] x y
            set stay [expr {$kept_side eq "output" ? $out_net : $in_net}]
            set gone [expr {$kept_side eq "output" ? $in_net : $out_net}]
            puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [format %.4f $buffer_area] $x $y \
                [$inst getOrient] $kept_side [$stay getName] [$gone getName] [expr {[llength $endpoints] ? [join $endpoints ,] : "-"}] \
                [join [lmap iterm $moved { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] ,] \
                $before $estimate] \t]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $gone
            set area [expr {$area + $buffer_area}]
        }
    }
    close $handle
    set handle [open $::env(HOLD_TRIM_PUT_BACK) w]
    puts $handle "# Written by flow/hold_trim.tcl ($step): no buffer put back yet"
    puts $handle buffer
    close $handle
    puts [format "hold-trim: %d hold buffers removed, %.1f um2" [llength $kept] $area]
    write_db $::env(HOLD_TRIM_OUTPUT)
    puts "hold-trim: wrote $::env(HOLD_TRIM_OUTPUT)"
}

# Put back the removals behind failing endpoints
# A removal goes back where a failing endpoint is one of its own, or where its loads or
# the driver that took them lie in the endpoint's fan-in. The buffer and its net come back
# with their names, cell, place and orientation, the last removed first, so that a chain
# of them comes back as it was. The net that the buffer left stands where its moved pins
# are now, because a later removal may have merged it in turn.
proc merged_net {moved kept_net} {
    foreach pin [split $moved ,] {
        set iterm [$::block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return [$::block findNet $kept_net]
}

if {$step eq "restore"} {
    set cone {}
    set failed [read_names $::env(HOLD_TRIM_FAILED) 0]
    foreach name $failed {
        set object [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}]
        foreach pin [get_fanin -to $object -flat] {
            dict set cone [get_full_name $pin] 1
        }
    }
    set rows {}
    set handle [open $::env(HOLD_TRIM_REMOVED)]
    foreach line [split [read $handle] "\n"] {
        set row [split $line \t]
        if {$line ne "" && ![string match #* $line] && [lindex $row 0] ne "buffer" &&
                [$block findInst [lindex $row 0]] eq "NULL"} {
            lappend rows $row
        }
    }
    close $handle
    set chosen {}
    foreach row $rows {
        lassign $row name cell area x y orient kept_side kept_net removed_net endpoints moved
        set net [merged_net $moved $kept_net]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        set near [lmap pin [split $moved ,] { if {[dict exists $cone $pin]} { set pin } else continue }]
        if {$driver ne "NULL" && [dict exists $cone [[$driver getInst] getName]/[[$driver getMTerm] getName]]} {
            lappend near driver
        }
        foreach end [split $endpoints ,] {
            if {$end in $failed} {
                lappend near $end
            }
        }
        if {[llength $near]} {
            lappend chosen $row
        }
    }

    # Take along the removed buffers whose pins the chosen ones moved
    # Such a buffer was removed later in a chain, and its own pins must be back first.
    set rows_by_name {}
    foreach row $rows {
        dict set rows_by_name [lindex $row 0] $row
    }
    set names [lmap row $chosen { lindex $row 0 }]
    for {set index 0} {$index < [llength $names]} {incr index} {
        foreach pin [split [lindex [dict get $rows_by_name [lindex $names $index]] 10] ,] {
            set owner [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {[dict exists $rows_by_name $owner] && $owner ni $names} {
                lappend names $owner
            }
        }
    }
    set chosen [lmap row $rows { if {[lindex $row 0] in $names} { set row } else continue }]
    puts "hold-trim: [llength $failed] failing endpoints lead to [llength $chosen] removals"
    if {![llength $chosen]} {
        puts "hold-trim: FAIL, no removal lies behind the failing endpoints"
        exit 1
    }

    # Note the placed cells before the buffers come back
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
    }
    set area 0.0
    route_changes {
        foreach row [lreverse $chosen] {
            lassign $row name cell buffer_area x y orient kept_side kept_net removed_net endpoints moved
            set kept [merged_net $moved $kept_net]
            if {$kept eq "NULL"} {
                puts "hold-trim: FAIL, no net to put $name back on"
                exit 1
            }
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block $removed_net]
            foreach pin [split $moved ,] {
                set iterm [$block findITerm $pin]
                $iterm disconnect
                $iterm connect $net
            }
            if {$kept_side eq "output"} {
                [$inst findITerm A] connect $net
                [$inst findITerm X] connect $kept
            } else {
                [$inst findITerm A] connect $kept
                [$inst findITerm X] connect $net
            }
            set area [expr {$area + $buffer_area}]
        }
        global_connect

        # Legalize the buffers alone
        # Antenna diodes may have taken their sites since; every other cell is locked.
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }
    set handle [open $::env(HOLD_TRIM_PUT_BACK_NEXT) w]
    puts $handle "# Written by flow/hold_trim.tcl ($step) from $::env(HOLD_TRIM_PUT_BACK) and the endpoints of $::env(HOLD_TRIM_FAILED)"
    puts $handle buffer
    foreach name [concat [read_names $::env(HOLD_TRIM_PUT_BACK) 0] [lmap row $chosen { lindex $row 0 }]] {
        puts $handle $name
    }
    close $handle
    puts [format "hold-trim: %d hold buffers put back, %.1f um2" [llength $chosen] $area]
    write_db $::env(HOLD_TRIM_OUTPUT)
    puts "hold-trim: wrote $::env(HOLD_TRIM_OUTPUT)"
}
