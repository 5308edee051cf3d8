# Scan enable tree

set database $::env(SCAN_ENABLE_DB)
puts "scan-enable: reading $database at the slow corner in the shift mode"

# Find the scan-enable pins and tie cells of the library
# Scan flops name theirs in the test cell, clock gates mark their test pin.
set enable_pins {}
set tie_cells {}
foreach lib $::env(LIB_FILES) {
    set handle [open $lib]
    set cell ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        } elseif {[regexp {signal_type\s*:\s*"?test_scan_enable"?\s*;} $line]
                || [regexp {clock_gate_test_pin\s*:\s*"?true"?\s*;} $line]} {
            dict set enable_pins $cell $pin
        } elseif {[regexp {^\s*function\s*:\s*"[01]"\s*;} $line]} {
            dict set tie_cells $cell 1
        }
    }
    close $handle
}
if {![dict size $enable_pins]} {
    puts "scan-enable: FAIL, the libraries name no scan-enable pin"
    exit 1
}
puts "scan-enable: [dict size $enable_pins] library cells have a scan-enable pin, [dict size $tie_cells] are tie cells"

# Read the layout in the shift mode
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the parasitics
# Extracted SPEF is used where it is given; a database without it is timed on estimates.
if {[info exists ::env(SCAN_ENABLE_SPEF)] && $::env(SCAN_ENABLE_SPEF) ne ""} {
    read_spef $::env(SCAN_ENABLE_SPEF)
    puts "scan-enable: parasitics from $::env(SCAN_ENABLE_SPEF)"
} else {
    estimate_parasitics -placement
    puts "scan-enable: parasitics estimated from the placement"
}

# Take the budget of scan_en from the timer
# The timer writes its constraints back out, and the late input delay of scan_en is read from
# that copy. Without one the tree has no budget to be timed against.
set written [file rootname $::env(SCAN_ENABLE_REPORT)]_held.sdc
write_sdc -digits 6 $written
set budget ""
set handle [open $written]
while {[gets $handle line] >= 0} {
    if {[regexp {^set_input_delay ([0-9.eE+-]+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{scan_en\}\]$} \
            $line -> delay clock options] && ![string match "* -min *" "$options "]} {
        set budget [expr {$budget eq "" ? $delay : max($budget, $delay)}]
        set budget_clock $clock
    }
}
close $handle
if {$budget eq ""} {
    puts "scan-enable: FAIL, the shift constraints give scan_en no input delay"
    exit 1
}

# Free scan_en for timing
# The mode holds scan_en at 1, which leaves its tree untimed.
set port [get_ports scan_en]
unset_case_analysis $port
if {![llength [get_property $port clock_domains]]} {
    puts "scan-enable: FAIL, scan_en has an input delay of $budget ns but no clock reaches it"
    exit 1
}
set period [get_property [get_clocks core_clk] period]
puts [format "scan-enable: scan_en has an input delay of %.3f ns on %s and arrives at its port %.3f ns after the edge, period %.3f ns" \
    $budget $budget_clock [get_property $port arrival_max_rise] $period]

# Walk the tree
# Buffers and inverters add a level, and any other cell on the way is counted as logic.
set depth [dict create]
set stages [dict create buffer 0 inverter 0]
set fanouts {}
set logic {}
set pending [list [list [get_property $port net] 0]]
set visited {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {[dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend fanouts [list [llength $loads] [get_full_name $net]]
    foreach load $loads {
        set inst [get_property $load instance]
        set cell [get_property $inst ref_name]
        if {[dict exists $enable_pins $cell] && [get_property $load name] eq [dict get $enable_pins $cell]} {
            dict set depth [get_full_name $load] $level
            continue
        }
        if {[get_property $inst is_sequential] || [get_property $inst is_memory]} {
            continue
        }
        set step 1
        if {[get_property $inst is_buffer]} {
            dict incr stages buffer
        } elseif {[get_property $inst is_inverter]} {
            dict incr stages inverter
        } else {
            dict set logic [get_full_name $inst] $cell
            set step 0
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set next [get_property $output net]
            if {$next ne ""} {
                lappend pending [list $next [expr {$level + $step}]]
            }
        }
    }
}
set worst_fanout [lindex [lsort -integer -index 0 $fanouts] end]
set deepest [tcl::mathfunc::max 0 {*}[dict values $depth]]
set shallowest [tcl::mathfunc::min $deepest {*}[dict values $depth]]
puts [format "scan-enable: tree of %d nets, %d buffers and %d inverters, reaching %d scan-enable pins" \
    [dict size $visited] [dict get $stages buffer] [dict get $stages inverter] [dict size $depth]]
if {[dict size $logic]} {
    puts "scan-enable: logic in the tree: [lsort -unique [dict values $logic]] ([dict size $logic] cells)"
}

# Time every scan-enable pin
# The slack is taken to the pin's setup at its clock's next edge. A spare flop off the tree is
# counted apart only where a tie cell holds its scan-enable pin.
set failed 0
set rows {}
set counts {}
set unreached {}
set spares {}
dict for {cell pin_name} $enable_pins {
    foreach inst [get_cells -quiet -filter "ref_name == $cell"] {
        set pin [get_pins -of_objects $inst -filter "name == $pin_name"]
        set name [get_full_name $pin]
        set kind [expr {[get_property $inst is_clock_gate] ? "gate-test" : "flop-scan"}]
        if {![dict exists $depth $name] && [string match spare_* [get_full_name $inst]]} {
            set net [get_property $pin net]
            set drivers {}
            if {$net ni {"" NULL}} {
                set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            }
            set tied [llength $drivers]
            foreach driver $drivers {
                if {![dict exists $tie_cells [get_property [get_property $driver instance] ref_name]]} {
                    set tied 0
                }
            }
            if {$tied} {
                dict incr counts spare
                lappend spares $name
                continue
            }
        }
        dict incr counts $kind
        if {![dict exists $depth $name]} {
            puts "scan-enable: $name is not reached from scan_en"
            dict incr unreached $kind
            incr failed
            continue
        }
        set arrival [get_property $pin arrival_max]
        set slack [get_property $pin slack_max]
        if {$arrival eq "-INF" || $slack eq "INF"} {
            puts "scan-enable: $name is not timed"
            dict incr unreached $kind
            incr failed
            continue
        }
        lappend rows [list $kind $arrival [get_property $pin required_max] $slack $name [dict get $depth $name]]
        if {$slack < 0} {
            puts [format "scan-enable: %s misses by %.3f ns" $name [expr {-$slack}]]
            incr failed
        }
    }
}
if {![llength $rows]} {
    puts "scan-enable: FAIL, no scan-enable pin was timed"
    exit 1
}

# Write every pin, worst first
set handle [open $::env(SCAN_ENABLE_REPORT) w]
puts $handle "# scan_en at every scan-enable pin, slow corner, shift mode; written by scripts/scan_enable.tcl"
puts $handle [format "%-9s %6s %10s %11s %9s  %s" kind depth arrival_ns required_ns slack_ns pin]
foreach row [lsort -real -index 3 $rows] {
    lassign $row kind arrival required slack name level
    puts $handle [format "%-9s %6d %10.3f %11.3f %9.3f  %s" $kind $level $arrival $required $slack $name]
}
foreach name [lsort $spares] {
    puts $handle [format "%-9s %6s %10s %11s %9s  %s" spare - - - - $name]
}
close $handle

# Report the worst pin of each kind
puts [format "%-9s %6s %9s %10s %11s %9s  %s" kind pins unreached arrival_ns required_ns slack_ns "worst pin"]
foreach kind [lsort [dict keys $counts]] {
    set timed [lsearch -all -inline -index 0 $rows $kind]
    set missing [expr {[dict exists $unreached $kind] ? [dict get $unreached $kind] : 0}]
    if {![llength $timed]} {
        puts [format "%-9s %6d %9d %10s %11s %9s" $kind [dict get $counts $kind] $missing - - -]
        continue
    }
    lassign [lindex [lsort -real -index 3 $timed] 0] -> arrival required slack name
    puts [format "%-9s %6d %9d %10.3f %11.3f %9.3f  %s" $kind [dict get $counts $kind] $missing \
        $arrival $required $slack $name]
}
if {[llength $spares]} {
    puts "scan-enable: spare flops with a tied scan enable, counted apart and not timed: [llength $spares]"
}
set latest [lindex [lsort -real -index 1 $rows] end]
puts [format "latest arrival %.3f ns at %s" [lindex $latest 1] [lindex $latest 4]]
puts [format "tree depth %d buffers and inverters (least %d), worst fanout %d on %s" $deepest $shallowest {*}$worst_fanout]

set worst_slack [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
if {$failed} {
    puts [format "scan-enable: FAIL with %d faults, worst slack %.3f ns" $failed $worst_slack]
    exit 1
}
puts [format "scan-enable: PASS, %d pins reached, %d spare flops tied, worst slack %.3f ns, depth %d, worst fanout %d" \
    [llength $rows] [llength $spares] $worst_slack $deepest [lindex $worst_fanout 0]]
exit 0
