# Clock skew by group

set database $::env(SKEW_DB)
set parasitics $::env(SKEW_SPEF)
set corner [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set constraints [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/func.sdc"}]
puts "skew: reading $database with [expr {$parasitics eq "" ? "placement estimates" : $parasitics}] at the $corner corner"

# Read the corner's views
switch $corner {
    slow { set libraries $::env(LIB_FILES) }
    fast { set libraries $::env(FAST_LIB_FILES) }
    default { error "skew: unknown corner $corner" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the rising edge midway between its early and late derated arrivals, as sign-off does
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF" || $late < -1e9} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Follow a clock net back to the port
# Each net's branch is kept once found, because the sinks of one leaf share it.
set branches {}
proc branch {net} {
    if {[dict exists $::branches $net]} {
        return [dict get $::branches $net]
    }
    set found [dict create stages 0 below_gate 0 tap "" gate "" drive "" delays 0 split 0]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set name [$inst getName]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "skew: no clock input on [$inst getName]"
        }
        set found [branch [$input getNet]]
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            dict set found gate [string map {\\ ""} $name]
            dict set found below_gate 0
        } else {
            dict incr found stages
            dict incr found below_gate
        }
        if {[dict get $found tap] eq "" && [regexp {^cts_tap_(north_west|north_east|south_west|south_east|channel)} $name -> tap]} {
            dict set found tap $tap
        }
        if {[regexp {^cts_tap_.*_delay} $name]} {
            dict incr found delays
        }
        if {[regexp {^cts_tap_.*_split} $name]} {
            dict set found split 1
        }
        if {[string match cts_gate_drive* $name]} {
            dict set found drive $name
        }
    }
    dict set ::branches $net $found
    return $found
}

# Collect the sinks of core_clk
# Flops, SRAM clock pins and the clock pins of the gates are kept apart, and a flop
# behind a gate is counted as gated.
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    set inst [$iterm getInst]
    set path [branch [$iterm getNet]]
    set cell [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $cell]} {
        set kind [expr {[string match */A_CLK $name] ? "SRAM A (read)" : "SRAM B (write)"}]
    } elseif {[string match spare_* [$inst getName]]} {
        set kind "spare flop"
    } elseif {[dict get $path gate] ne ""} {
        set kind "gated flop"
    } else {
        set kind "ungated flop"
    }
    lassign [$iterm getAvgXY] - x y
    dict set sinks $name [dict merge $path [dict create pin $pin kind $kind \
        x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}] latency [arrival $pin]]]
}
set gates {}
dict for {net path} $branches {
    set gate [dict get $path gate]
    if {$gate ne "" && ![dict exists $gates $gate]} {
        set pin [get_pins $gate/CLK]
        set gate_path [branch [[$block findITerm $gate/CLK] getNet]]
        dict set gates $gate [dict merge $gate_path [dict create clock_pin [arrival $pin] \
            output [arrival [get_pins $gate/GCLK]]]]
    }
}
set missing [llength [lmap {name sink} $sinks { if {[dict get $sink latency] eq ""} { set name } else continue }]]
puts "skew: [dict size $sinks] sinks of core_clk, [dict size $gates] clock gates, $missing sinks without a clock arrival"
if {![dict size $sinks] || $missing} {
    puts "skew: FAIL, the clock does not reach every sink"
    exit 1
}

# Find the port registers
# As sign-off counts them, these capture from an input with an input delay, or launch to an
# output with an output delay. The scan ports count too, since the functional mode times them.
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        set start [get_full_name [get_property $end startpoint]]
        dict lappend port_pins [get_full_name [[$end target_clk_path] pin]] $start
    }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
        lappend outputs [$end pin]
    }
}
foreach output $outputs {
    foreach start [get_fanin -to $output -flat -startpoints_only] {
        dict lappend port_pins [get_full_name $start] [get_full_name $output]
    }
}
proc interface {ports} {
    set names [lsort -unique [lmap port $ports { regsub {\[.*} $port {} }]]
    if {[lsearch -glob $names scan_*] >= 0} {
        return "scan chain end"
    }
    switch -glob [lindex $names 0] {
        sym_* { return "symbol" }
        llr_* { return "LLR" }
        bist_* { return "SRAM test" }
        default { return [join $names ,] }
    }
}
set port_count 0
dict for {name ports} $port_pins {
    if {[dict exists $sinks $name]} {
        dict set sinks $name port [interface $ports]
        incr port_count
    }
}
puts "skew: [dict size $port_pins] port registers, $port_count of them on core_clk"

# Count, least, mean, most and spread of a list
proc stats {values} {
    set count [llength $values]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    list $count $least [expr {[tcl::mathop::+ {*}$values] / $count}] $most [expr {$most - $least}]
}

# Print one table of groups
# The key script names each sink's group, and an empty key leaves the sink out.
proc group_table {title key_script {order {}}} {
    set groups {}
    dict for {name sink} $::sinks {
        set key [apply [list {sink} $key_script] $sink]
        if {$key ne ""} {
            dict lappend groups $key [dict get $sink latency]
        }
    }
    set keys [expr {[llength $order] ? [lmap key $order { if {[dict exists $groups $key]} { set key } else continue }] \
        : [lsort [dict keys $groups]]}]
    puts ""
    puts "$title"
    puts [format "  %-24s %6s %7s %7s %7s %7s %7s" group count min mean max spread vs_all]
    foreach key $keys {
        lassign [stats [dict get $groups $key]] count least mean most spread
        puts [format "  %-24s %6d %7.3f %7.3f %7.3f %7.3f %+7.3f" $key $count $least $mean $most $spread \
            [expr {$mean - $::flop_mean}]]
    }
}

# Summarize the flops as sign-off does
set flop_latencies [lmap {name sink} $sinks { if {[string match *flop [dict get $sink kind]]} { dict get $sink latency } else continue }]
lassign [stats $flop_latencies] flop_count flop_min flop_mean flop_max flop_spread
puts ""
puts [format "skew: %d flops of core_clk, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $flop_count $flop_min $flop_max $flop_mean $flop_spread]
set port_offsets [lsort -real -decreasing -index 0 [lmap {name sink} $sinks {
    if {[dict exists $sink port] && [string match *flop [dict get $sink kind]]} {
        set offset [expr {[dict get $sink latency] - $flop_mean}]
        list [expr {abs($offset)}] $offset $name
    } else continue
}]]
lassign [lindex $port_offsets 0] worst offset name
puts [format "skew: port register skew %.3f ns, %s at %+.3f ns from the mean" $worst $name $offset]

# The cfg_clk port registers
# As sign-off reads a clock's port registers, each is measured from the mean over the port
# registers of its own clock.
set cfg_ports {}
foreach pin [all_registers -clock [get_clocks cfg_clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $port_pins $name]} {
        set latency [arrival $pin]
        if {$latency eq ""} {
            puts "skew: FAIL, no clock arrival at the cfg_clk port register $name"
            exit 1
        }
        dict set cfg_ports $name $latency
    }
}
if {![dict size $cfg_ports]} {
    puts "skew: FAIL, no cfg_clk port register found"
    exit 1
}
set cfg_mean [expr {[tcl::mathop::+ {*}[dict values $cfg_ports]] / [dict size $cfg_ports]}]
set cfg_offsets [lsort -real -decreasing -index 0 [lmap {name latency} $cfg_ports {
    list [expr {abs($latency - $cfg_mean)}] [expr {$latency - $cfg_mean}] $name
}]]
lassign [lindex $cfg_offsets 0] worst offset name
puts [format "skew: cfg_clk port register skew %.3f ns, %s at %+.3f ns from the mean of %d port registers, %.3f ns" \
    $worst $name $offset [dict size $cfg_ports] $cfg_mean]

# Print the groups
group_table "By kind (ns)" {dict get $sink kind} {"ungated flop" "gated flop" "spare flop" "SRAM B (write)" "SRAM A (read)"}
group_table "Flops by tap (ns)" {
    if {![string match *flop [dict get $sink kind]]} { return "" }
    string cat [dict get $sink tap] " " [lindex [dict get $sink kind] 0]
}
group_table "Flops by tap branch: delay buffers ahead of the tap, split buffer (ns)" {
    if {![string match *flop [dict get $sink kind]]} { return "" }
    format "%-10s %d delay%s" [dict get $sink tap] [dict get $sink delays] [expr {[dict get $sink split] ? ", split" : ""}]
}
group_table "Flops by unit (ns)" {
    if {![string match *flop [dict get $sink kind]]} { return "" }
    set name [get_full_name [get_property [dict get $sink pin] instance]]
    if {[string match spare_* $name]} { return "spare cells" }
    if {![string match *.* $name]} { return "top level" }
    regsub {\[\d+\]} [lindex [split $name .] 0] {[]}
}
group_table "Flops by tree stages from the pin (ns)" {
    if {![string match *flop [dict get $sink kind]]} { return "" }
    format "%2d stages %s" [dict get $sink stages] [expr {[dict get $sink gate] ne "" ? "gated" : "ungated"}]
}
group_table "Port registers of core_clk by interface (ns)" {
    if {![dict exists $sink port]} { return "" }
    dict get $sink port
}

# Split each gated branch into its parts
# Each gated sink's arrival splits into the time to its gate, the gate itself, the buffer
# beside it where there is one, and the tree below.
set parts {}
dict for {name sink} $sinks {
    set gate [dict get $sink gate]
    if {$gate eq "" || [dict get $sink kind] ne "gated flop"} {
        continue
    }
    set at_gate [dict get $gates $gate]
    set drive [dict get $sink drive]
    set driven [expr {$drive ne "" ? [arrival [get_pins $drive/X]] : [dict get $at_gate output]}]
    dict lappend parts to_gate [dict get $at_gate clock_pin]
    dict lappend parts gate [expr {[dict get $at_gate output] - [dict get $at_gate clock_pin]}]
    dict lappend parts drive [expr {$driven - [dict get $at_gate output]}]
    dict lappend parts below [expr {[dict get $sink latency] - $driven}]
    dict lappend parts below_stages [dict get $sink below_gate]
}
puts ""
puts "Gated flops, arrival by part (ns)"
puts [format "  %-24s %6s %7s %7s %7s" part count min mean max]
foreach {part label} {to_gate "pin to gate clock pin" gate "clock gate" drive "buffer beside the gate" \
        below "tree below the gate" below_stages "stages below the gate"} {
    lassign [stats [dict get $parts $part]] count least mean most
    puts [format "  %-24s %6d %7.3f %7.3f %7.3f" $label $count $least $mean $most]
}

# Print the spread of the flops
set bin 0.025
set first [expr {floor($flop_min / $bin) * $bin}]
set histogram {}
dict for {name sink} $sinks {
    set kind [dict get $sink kind]
    if {[string match *flop $kind]} {
        dict incr histogram [list [expr {int(floor(([dict get $sink latency] - $first) / $bin + 1e-9))}] $kind]
    }
}
puts ""
puts "Flops by arrival (count per 25 ps)"
puts [format "  %-15s %8s %8s %8s" arrival_ns ungated gated spare]
for {set index 0} {$first + $index * $bin <= $flop_max} {incr index} {
    set row [lmap kind {"ungated flop" "gated flop" "spare flop"} {
        expr {[dict exists $histogram [list $index $kind]] ? [dict get $histogram [list $index $kind]] : 0}
    }]
    puts [format "  %6.3f - %6.3f %8d %8d %8d" [expr {$first + $index * $bin}] [expr {$first + ($index + 1) * $bin}] {*}$row]
}

# Print a map of the flops' mean arrival
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns 6
set rows 4
set cells {}
dict for {name sink} $sinks {
    if {[string match *flop [dict get $sink kind]]} {
        set column [expr {min($columns - 1, int(([dict get $sink x] - $core_x0) / $core_width * $columns))}]
        set row [expr {min($rows - 1, int(([dict get $sink y] - $core_y0) / $core_height * $rows))}]
        dict lappend cells [list $row $column] [dict get $sink latency]
    }
}
puts ""
puts [format "Mean flop arrival by region, ns (count), north at the top, columns %.0f um wide" [expr {$core_width / $columns}]]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line "  "
    for {set column 0} {$column < $columns} {incr column} {
        if {[dict exists $cells [list $row $column]]} {
            lassign [stats [dict get $cells [list $row $column]]] count - mean
            append line [format "%6.3f (%4d) " $mean $count]
        } else {
            append line [format "%13s " -]
        }
    }
    puts $line
}

# List the earliest and latest sinks
proc sink_line {name} {
    set sink [dict get $::sinks $name]
    format "  %7.3f  %-13s %-10s %2d  %-38s %s" [dict get $sink latency] [dict get $sink kind] [dict get $sink tap] \
        [dict get $sink stages] [dict get $sink gate] $name
}
set ranked [lsort -real -index 1 [lmap {name sink} $sinks {
    if {[string match *flop [dict get $sink kind]]} { list $name [dict get $sink latency] } else continue
}]]
puts ""
puts "Earliest and latest flops (ns, kind, tap, stages, gate, clock pin)"
foreach entry [concat [lrange $ranked 0 9] [list {}] [lrange $ranked end-9 end]] {
    puts [expr {[llength $entry] ? [sink_line [lindex $entry 0]] : "  ..."}]
}
puts ""
puts "Port registers furthest from the mean (ns from the mean, interface)"
foreach entry [lrange $port_offsets 0 7] {
    lassign $entry - offset name
    puts [format "  %+7.3f  %-15s %s" $offset [dict get $sinks $name port] [sink_line $name]]
}

# Compare with an earlier layout's sinks
# Sinks are matched by name, so the table shows how each group moved.
if {[info exists ::env(SKEW_BEFORE)] && $::env(SKEW_BEFORE) ne ""} {
    set before {}
    set handle [open $::env(SKEW_BEFORE)]
    foreach line [split [read $handle] \n] {
        lassign [split $line \t] name latency
        if {$name ne "" && $name ne "pin" && ![string match #* $name]} {
            dict set before $name $latency
        }
    }
    close $handle
    if {![dict size $before]} {
        puts "skew: FAIL, $::env(SKEW_BEFORE) holds no sinks"
        exit 1
    }
    set moves {}
    dict for {name sink} $sinks {
        if {[dict exists $before $name]} {
            set key [dict get $sink kind]
            dict lappend moves $key [expr {[dict get $sink latency] - [dict get $before $name]}]
            if {[string match *flop $key]} {
                dict lappend moves "  [dict get $sink tap]" [expr {[dict get $sink latency] - [dict get $before $name]}]
            }
        }
    }
    puts ""
    puts "Move of each sink against $::env(SKEW_BEFORE) (ns)"
    puts [format "  %-24s %6s %7s %7s %7s" group count min mean max]
    foreach key [lsort [dict keys $moves]] {
        lassign [stats [dict get $moves $key]] count least mean most
        puts [format "  %-24s %6d %+7.3f %+7.3f %+7.3f" $key $count $least $mean $most]
    }
}

# Write every sink for a later comparison
if {[info exists ::env(SKEW_SINKS)] && $::env(SKEW_SINKS) ne ""} {
    set handle [open $::env(SKEW_SINKS) w]
    puts $handle "# Written by scripts/skew_report.tcl from $database and $parasitics at the $corner corner"
    puts $handle [join {pin latency_ns kind tap delays split stages gate x_um y_um port} \t]
    dict for {name sink} $sinks {
        set fields [list $name [format %.4f [dict get $sink latency]]]
        foreach key {kind tap delays split stages gate} {
            lappend fields [dict get $sink $key]
        }
        lappend fields [format %.1f [dict get $sink x]] [format %.1f [dict get $sink y]] \
            [expr {[dict exists $sink port] ? [dict get $sink port] : ""}]
        puts $handle [join $fields \t]
    }
    close $handle
    puts "skew: [dict size $sinks] sinks written to $::env(SKEW_SINKS)"
}

# List the cells of the core_clk tree by name
set tree_names {}
dict for {net path} $branches {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set name [[$driver getInst] getName]
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set prefix "clock gates"
        } elseif {![regexp {^(cts_tap_\w+_(split|delay)|cts_gate_drive|cts_[a-z]+|clkbuf_leaf|clkbuf)} $name -> prefix]} {
            set prefix "other"
        }
        regsub {_(north|south)_(east|west)|_channel} $prefix {_*} prefix
        dict set tree_names $prefix $master $name 1
    }
}
puts ""
puts "Cells of the core_clk tree by name"
dict for {prefix masters} $tree_names {
    puts [format "  %-20s %s" $prefix [join [lmap {master names} [lsort -stride 2 $masters] { format "%s %d" [string range $master 7 end] [dict size $names] }] ", "]]
}

# Count the buffers and inverters by use
# The clock tree holds every buffer or inverter whose output is in a clock network.
set counts {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|tie)} $cell -> family]} {
        continue
    }
    set name [$inst getName]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {[string match spare_* $name]} {
        set use "spare cell"
    } elseif {$family eq "tie"} {
        set use "tie"
    } elseif {$output ne "NULL" && [sta::is_clock [get_pins $name/[[$output getMTerm] getName]]]} {
        set use "clock tree"
    } elseif {[string match hold* $name]} {
        set use "hold repair"
    } elseif {[regexp {^(input|output)\d} $name]} {
        set use "port buffer"
    } elseif {[string match scan_en* $name]} {
        set use "scan enable tree"
    } else {
        set use "data repair"
    }
    dict incr counts [list $family $use]
}
puts ""
puts "Buffers, delay cells, inverters and ties by use"
puts [format "  %-18s %8s %8s %8s %8s" use buf dlygate inv tie]
set totals {}
foreach use {"clock tree" "data repair" "hold repair" "port buffer" "scan enable tree" "spare cell" "tie"} {
    set row [lmap family {buf dlygate inv tie} {
        set count [expr {[dict exists $counts [list $family $use]] ? [dict get $counts [list $family $use]] : 0}]
        dict incr totals $family $count
        set count
    }]
    puts [format "  %-18s %8d %8d %8d %8d" $use {*}$row]
}
puts [format "  %-18s %8d %8d %8d %8d" total {*}[lmap family {buf dlygate inv tie} { dict get $totals $family }]]

# Print the timer's own reports
puts ""
report_clock_skew -clock core_clk -digits 4
report_clock_latency -clock core_clk -digits 4
puts "skew: done"
exit 0
