# Clock-path slew

set database $::env(CLOCK_SLEW_DB)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set report $::env(CLOCK_SLEW_REPORT)
puts "clock-slew: reading $database at the $corner corner in the $mode mode"

# Read the corner's views
switch $corner {
    slow { set libraries $::env(LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default {
        puts "clock-slew: FAIL, unknown corner $corner"
        exit 1
    }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SLEW_SPEF)
puts "clock-slew: constraints from $::env(CLOCK_SLEW_SDC), parasitics from $::env(CLOCK_SLEW_SPEF)"

# Take the clock-path limits from the timer
# The timer writes its constraints back out, and the limits are read from that copy, so that
# they are the values it holds after the SDC has run.
set written [file rootname $report]_held.sdc
write_sdc -digits 6 $written
set limits {}
set handle [open $written]
while {[gets $handle line] >= 0} {
    if {![regexp {^set_max_transition .*-clock_path} $line]} {
        continue
    }
    if {![regexp {^set_max_transition -clock_path (?:-(rise|fall) )?([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} \
            $line -> edge value clocks] || ![string is double -strict $value]} {
        puts "clock-slew: FAIL, the limit in \"$line\" can't be read"
        exit 1
    }
    set edges [expr {$edge eq "" ? {rise fall} : $edge}]
    foreach clock $clocks {
        foreach edge $edges {
            dict set limits $clock $edge $value
        }
    }
}
close $handle

# Check every clock
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    puts "clock-slew: FAIL, the constraints define no clock"
    exit 1
}
set failed 0
foreach clock $clocks {
    if {![dict exists $limits $clock rise] || ![dict exists $limits $clock fall]} {
        puts "clock-slew: FAIL, the constraints set no clock-path limit on $clock"
        exit 1
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        puts "clock-slew: $clock is ideal in these constraints, so its tree has no slews"
        incr failed
    }
    puts [format "clock-slew: %s limit %.3f ns rising, %.3f ns falling" $clock \
        [dict get $limits $clock rise] [dict get $limits $clock fall]]
}

# Collect the sinks
# Every register clock pin, latches and SRAMs included, and every clock gate's clock pin.
set sinks {}
set latches {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latches [get_full_name $pin] 1
}
foreach inst [get_cells -quiet -filter "is_clock_gate"] {
    foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
        dict set sinks [get_full_name $pin] 1
    }
}
foreach inst [get_cells -quiet -filter "is_memory"] {
    foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
        dict set sinks [get_full_name $pin] 1
    }
}
puts "clock-slew: [dict size $sinks] clock sinks, [dict size $latches] of them latches"

# Trace each tree from its port
# Buffers, inverters, clock gates and any other logic on the way are traced through. Flops,
# latches and SRAMs end the tree, and a pin that is no clock pin of them counts as other.
set pins {}
foreach clock $clocks {
    set pending {}
    set visited {}
    foreach source [get_property [get_clocks $clock] sources] {
        set port [get_ports [get_full_name $source]]
        dict set pins [get_full_name $port] [list $clock port $port]
        lappend pending [get_property $port net]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in {"" NULL} || [dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $pins $name]} {
                continue
            }
            set inst [get_property $load instance]
            set clock_pin [get_property $load is_clock]
            set through 0
            if {[get_property $inst is_clock_gate]} {
                set kind [expr {$clock_pin ? "gate" : "other"}]
                set through $clock_pin
            } elseif {[get_property $inst is_memory]} {
                set kind [expr {$clock_pin ? "sram" : "other"}]
            } elseif {[get_property $inst is_sequential]} {
                set kind [expr {[dict exists $latches $name] ? "latch" : "flop"}]
                if {!$clock_pin} {
                    set kind other
                }
            } elseif {[get_property $inst is_buffer]} {
                set kind buffer
                set through 1
            } elseif {[get_property $inst is_inverter]} {
                set kind inverter
                set through 1
            } else {
                set kind logic
                set through 1
            }
            dict set pins $name [list $clock $kind $load]
            if {!$through} {
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                dict set pins [get_full_name $output] [list $clock $kind $output]
                lappend pending [get_property $output net]
            }
        }
    }
    puts "clock-slew: $clock tree of [dict size $visited] nets"
}

# Check that every sink was reached
set unreached 0
foreach name [dict keys $sinks] {
    if {![dict exists $pins $name]} {
        puts "clock-slew: sink $name is not reached from a clock port"
        incr unreached
    }
}
incr failed $unreached

# Read the slews
# Each edge is held to its own limit, and the slack is the smaller of the two.
set rows {}
set unread 0
dict for {name entry} $pins {
    lassign $entry clock kind pin
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || ($rise == 0 && $fall == 0)} {
        puts "clock-slew: $name has no slew ($rise, $fall)"
        incr unread
        continue
    }
    set slack [expr {min([dict get $limits $clock rise] - $rise, [dict get $limits $clock fall] - $fall)}]
    lappend rows [list $clock $kind $rise $fall [expr {max($rise, $fall)}] $slack $name]
}
incr failed $unread
if {![llength $rows]} {
    puts "clock-slew: FAIL, no slew was read on any clock pin"
    exit 1
}
set rows [lsort -real -index 5 $rows]

# Write every pin, worst first
set handle [open $report w]
puts $handle "# Clock-path slew at every pin of the clock trees, $corner corner, $mode mode"
puts $handle "# Written by scripts/clock_slew.tcl from $database and [file tail $::env(CLOCK_SLEW_SDC)]"
puts $handle [format "%-9s %-8s %8s %8s %9s  %s" clock kind rise_ns fall_ns slack_ns pin]
foreach row $rows {
    lassign $row clock kind rise fall worst slack name
    puts $handle [format "%-9s %-8s %8.4f %8.4f %9.4f  %s" $clock $kind $rise $fall $slack $name]
}
close $handle

# Name every pin over its limit
set over 0
foreach row $rows {
    lassign $row clock kind rise fall worst slack name
    if {$slack >= 0} {
        break
    }
    puts [format "clock-slew: %s (%s) at %.4f ns is over the %s limit by %.4f ns" $name $kind $worst $clock [expr {-$slack}]]
    incr over
}
incr failed $over

# Report the pins by clock and kind
set kinds {port buffer inverter gate logic flop latch sram other}
puts [format "%-6s %-5s %-9s%s %8s %8s  %s" corner mode clock [join [lmap kind $kinds {format %9s $kind}] ""] \
    worst_ns limit_ns "worst pin"]
foreach clock $clocks {
    set own [lsearch -all -inline -index 0 $rows $clock]
    set counts [lmap kind $kinds {llength [lsearch -all -index 1 $own $kind]}]
    if {![llength $own]} {
        puts "clock-slew: no slew was read on the $clock tree"
        incr failed
        continue
    }
    lassign [lindex [lsort -real -decreasing -index 4 $own] 0] -> kind rise fall worst slack name
    set limit [expr {min([dict get $limits $clock rise], [dict get $limits $clock fall])}]
    puts [format "%-6s %-5s %-9s%s %8.4f %8.3f  %s" $corner $mode $clock [join [lmap count $counts {format %9d $count}] ""] \
        $worst $limit $name]
}
lassign [lindex [lsort -real -decreasing -index 4 $rows] 0] clock kind rise fall worst slack name
puts [format "clock-slew: worst slew %.4f ns at %s (%s, %s)" $worst $name $clock $kind]

if {$failed} {
    puts "clock-slew: FAIL at the $corner corner in the $mode mode, $over pins over the limit,\
        $unreached sinks not reached, $unread pins without a slew"
    exit 1
}
puts "clock-slew: PASS at the $corner corner in the $mode mode, [llength $rows] pins within the limit"
exit 0
