# Demapper timing ECO

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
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

# Note each cell and each net's pins before any change
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins {}
foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

# Collect the flops below a clock net
# Buffers and clock gates pass the clock on; SRAM clock pins are left out.
proc flops_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dfrbp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [get_pins [$inst getName]/CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq "sg13g2_slgcp_1"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_below [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc mean_arrival {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / double([llength $pins])}
}

# Take the worst slew on the loads of a buffer's input and output nets
# A larger buffer loads the net that drives it, so both nets are read.
proc buffer_slew {inst} {
    set slew 0.0
    foreach term {A X} {
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/$term]] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $slew
}

# Read the arrival that the groups are brought to
# It is the mean of all flops at the start of the round, held through the round so that
# groups made slower do not drag it after them.
proc target_arrival {} {
    if {![info exists ::target]} {
        set ::target [mean_arrival $::core_flops]
    }
    return $::target
}

# Resize clock buffers towards the target arrival
# Each buffer of a group drives the flops listed for it, directly or through gates and
# further buffers. Where a group's flops arrive off the target by more than the tolerance,
# its buffer takes the smallest size that brings them within it, or else the size that
# brings them nearest, while the slew on its input and output nets stays within the aim.
# The groups furthest off go first, one at a time, so that each sees the sizes already
# chosen beside it.
proc balance {label groups} {
    set tolerance $::env(ECO_SKEW_TOLERANCE)
    set resized 0
    for {set round 0} {$round < 2} {incr round} {
        set target [target_arrival]
        set off {}
        dict for {name flops} $groups {
            set mean [mean_arrival $flops]
            if {abs($mean - $target) > $tolerance} {
                lappend off [list [expr {abs($mean - $target)}] $name $mean]
            }
        }
        puts [format "eco: %s, round %d, target %.3f ns, %d of %d groups off by over %.3f ns" \
            $label $round $target [llength $off] [dict size $groups] $tolerance]
        if {![llength $off]} {
            break
        }
        foreach entry [lsort -real -decreasing -index 0 $off] {
            lassign $entry - name mean
            set inst [$::block findInst $name]
            set original [[$inst getMaster] getName]
            set within ""
            set nearest $original
            set nearest_mean $mean
            unset_dont_touch [get_cells $name]
            foreach cell $::env(ECO_DRIVE_CELLS) {
                replace_cell [get_cells $name] $cell
                if {[buffer_slew $inst] > $::env(ECO_CLOCK_SLEW_AIM)} {
                    continue
                }
                set mean [mean_arrival [dict get $groups $name]]
                if {$within eq "" && abs($mean - $target) <= $tolerance} {
                    set within $cell
                }
                if {abs($mean - $target) < abs($nearest_mean - $target)} {
                    set nearest $cell
                    set nearest_mean $mean
                }
            }
            set chosen [expr {$within ne "" ? $within : $nearest}]
            replace_cell [get_cells $name] $chosen
            set_dont_touch [get_cells $name]
            if {$chosen ne $original} {
                incr resized
            }
        }
    }
    set target [target_arrival]
    dict for {name flops} $groups {
        set mean [mean_arrival $flops]
        if {abs($mean - $target) > 2.0 * $tolerance} {
            puts [format "eco: %s %s stays %+.3f ns off the target as %s, slew %.3f ns" $label $name \
                [expr {$mean - $target}] [[[$::block findInst $name] getMaster] getName] [buffer_slew [$::block findInst $name]]]
        }
    }
    return $resized
}

# Balance the clock tree on the extracted wires
# The tree was balanced on placement estimates, which miss the routed delays by up to 0.1 ns
# per group. The tree is walked from the top: the five taps, the branches and leaves of the
# taps' trees, the buffers that drive port registers, the buffer beside each clock gate,
# and the branches and leaves behind the gates. Each buffer's group is every flop below
# it, or the port registers alone for their drivers.
set core_flops [flops_below [[$block findBTerm core_clk] getNet]]
set core_names {}
foreach pin $core_flops {
    dict set core_names [get_full_name $pin] 1
}
set taps {}
set tap_branches {}
set tap_leaves {}
set gate_buffers {}
set gate_branches {}
set gate_leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(cts_tap_|clkbuf_|cts_gate_drive)} $name] || [string match *_delay* $name] || [string match *_split* $name]} {
        continue
    }
    set flops [flops_below [[$inst findITerm X] getNet]]
    if {![llength $flops] || ![dict exists $core_names [get_full_name [lindex $flops 0]]]} {
        continue
    }
    if {[regexp {^cts_tap_(north|south)_(east|west)$|^cts_tap_channel$} $name]} {
        dict set taps $name $flops
    } elseif {[string match cts_gate_drive* $name]} {
        dict set gate_buffers $name $flops
    } elseif {[string match *cts_tap_* $name]} {
        if {[string match clkbuf_leaf_* $name]} {
            dict set tap_leaves $name $flops
        } else {
            dict set tap_branches $name $flops
        }
    } elseif {[string match clkbuf_leaf_* $name]} {
        dict set gate_leaves $name $flops
    } elseif {[string match clkbuf_* $name]} {
        dict set gate_branches $name $flops
    }
}
# Find the port registers and the buffers that drive them
# As sign-off counts them, these capture from an input with an input delay, or launch to an
# output with an output delay. The neighbours balance against their mean arrival, so the
# buffer that drives them is brought to the target for them alone; the gates below it are
# balanced again afterwards.
set port_names {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && [$end is_check]} {
        dict set port_names [get_full_name [[$end target_clk_path] pin]] 1
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
        foreach start [get_fanin -to [$end pin] -flat -startpoints_only] {
            dict set port_names [get_full_name $start] 1
        }
    }
}
set port_drivers {}
foreach pin $core_flops {
    if {![dict exists $port_names [get_full_name $pin]]} {
        continue
    }
    set driver [[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput]
    set name [[$driver getInst] getName]
    if {[regexp {^(clkbuf_|cts_gate_drive|cts_port_delay)} $name]} {
        dict lappend port_drivers $name $pin
    }
}

# Strengthen clock buffers whose loads pass the slew aim
# The balancing keeps within the aim only the buffers that it resizes, and it leaves the
# split buffers at the taps alone. A net that the tree left long can pass the aim on the
# routed wires with no resize at all: in run 19 a split buffer of the 150 MHz grade drove
# five branch buffers up to 480 um away, at 0.2025 ns on the slow corner against the clock
# path limit of 0.2 ns. Every buffer of the clock trees, walked from the clock ports down,
# whose output loads pass ECO_CLOCK_SLEW_AIM takes the smallest of ECO_SLEW_CELLS, no weaker
# than its own, that brings the loads of its input and output nets within the aim; where
# none does, the one that leaves the worst of them lowest. Buffers nearer the root go first,
# so that each sees the edge that its driver now gives it. It runs ahead of the balancing,
# which then sees the new arrivals and keeps every buffer that it resizes within the aim,
# and in every round but the last, so that a later round balances again. Run after the
# balancing, it left the 150 MHz grade's branches below that split buffer early (0.196 ns of
# clock skew against the goal of 0.19), and run in the last round too, it undid the
# balancing of early leaves there (0.238 ns).
proc net_load_slew {net} {
    set slew 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
}
set strengthened 0
set order {}
if {$::env(ECO_ROUND) >= $::env(ECO_ROUNDS)} {
    set order_roots {}
} else {
    set order_roots {core_clk cfg_clk}
}
set seen {}
set level [lmap port $order_roots { [$block findBTerm $port] getNet }]
while {[llength $level]} {
    set next {}
    foreach net $level {
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                lappend order $inst
            }
            if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq "sg13g2_slgcp_1"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set level $next
}
foreach inst $order {
    set name [$inst getName]
    set output [get_nets -of_objects [get_pins $name/X]]
    set input [get_nets -of_objects [get_pins $name/A]]
    set before [net_load_slew $output]
    if {$before <= $::env(ECO_CLOCK_SLEW_AIM)} {
        continue
    }
    set original [[$inst getMaster] getName]
    set sizes $::env(ECO_SLEW_CELLS)
    set from [lsearch -exact $sizes $original]
    if {$from < 0} {
        puts [format "eco: %s (%s) drives a clock slew of %.3f ns and is no size of ECO_SLEW_CELLS, left as it is" \
            $name $original $before]
        continue
    }
    set was_dont_touch [$inst isDoNotTouch]
    unset_dont_touch [get_cells $name]
    set chosen ""
    set best $original
    set best_slew [expr {max($before, [net_load_slew $input])}]
    foreach cell [lrange $sizes $from end] {
        replace_cell [get_cells $name] $cell
        set worst [expr {max([net_load_slew $output], [net_load_slew $input])}]
        if {$worst <= $::env(ECO_CLOCK_SLEW_AIM)} {
            set chosen $cell
            break
        }
        if {$worst < $best_slew} {
            set best $cell
            set best_slew $worst
        }
    }
    if {$chosen eq ""} {
        set chosen $best
    }
    replace_cell [get_cells $name] $chosen
    if {$was_dont_touch} {
        set_dont_touch [get_cells $name]
    }
    if {$chosen ne $original} {
        incr strengthened
    }
    puts [format "eco: %s drives a clock slew of %.3f ns as %s, %.3f ns as %s (input net %.3f ns)" \
        $name $before $original [net_load_slew $output] $chosen [net_load_slew $input]]
}
if {[llength $order_roots]} {
    puts "eco: $strengthened clock buffers strengthened for the slew aim of $::env(ECO_CLOCK_SLEW_AIM) ns"
} else {
    puts "eco: clock buffers are not strengthened in the last round"
}

set resized $strengthened
incr resized [balance "taps" $taps]
incr resized [balance "tap branches" $tap_branches]
incr resized [balance "tap leaves" $tap_leaves]
incr resized [balance "port register drivers" $port_drivers]
incr resized [balance "gate buffers" $gate_buffers]
incr resized [balance "gated branches" $gate_branches]
incr resized [balance "gated leaves" $gate_leaves]
set spread [lmap pin $core_flops { get_property $pin arrival_max_rise }]
puts [format "eco: %d clock buffers resized, flops now %.3f to %.3f ns, mean %.3f ns" $resized \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [mean_arrival $core_flops]]

# Take out port delays that the routed wires made too long
# The tree stage gives an early port register a delay buffer of its own on placement
# estimates, where one size step moves a register by more than the tolerance. Where the
# extracted wires leave the register further from the target behind its buffer than at the
# buffer's input, the buffer goes and the register takes the leaf again.
set removed 0
if {$::env(ECO_ROUND) < $::env(ECO_ROUNDS)} {
    set target [target_arrival]
    foreach inst [$block getInsts] {
        if {![string match cts_port_delay* [$inst getName]]} {
            continue
        }
        set leaf_net [[$inst findITerm A] getNet]
        set delay_net [[$inst findITerm X] getNet]
        set loads [lmap load [$delay_net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
        if {[llength $loads] != 1 || ![dict exists $core_names [get_full_name [get_pins [[[lindex $loads 0] getInst] getName]/CLK]]]} {
            continue
        }
        set load [lindex $loads 0]
        set pin [get_pins [[$load getInst] getName]/CLK]
        set delayed [get_property $pin arrival_max_rise]
        set undelayed [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        if {abs($undelayed - $target) < abs($delayed - $target)} {
            $load disconnect
            $load connect $leaf_net
            $inst setDoNotTouch 0
            $delay_net setDoNotTouch 0
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $delay_net
            incr removed
            puts [format "eco: %s leaves its port delay, arrival %.3f rather than %.3f (target %.3f)" \
                [get_full_name $pin] $undelayed $delayed $target]
        }
    }
}

# Re-hang the outermost sinks
# Resizing cannot bring every group to the target: a group that is late with its buffer at
# the strongest size, or early at the weakest, stays off, and the tail of such groups sets
# the skew. In every round but the last, each flop further from the target than
# ECO_SKEW_BAND (ECO_PORT_BAND for a port register) moves to another leaf net of the same
# gate, or of no gate, within ECO_REHANG_REACH of it, that has fewer than eight loads and
# whose loads arrive nearer the target; where the flop's leaf is the gate's only one, the
# gate's clock pin moves to a leaf of the tap trees instead, and its flops with it. A sink
# arrives at a new leaf as that leaf's loads do, plus the gate's own delay for a gate, and
# no leaf takes a sink whose load would bring its edge past the clock slew aim. An early
# sink that finds no leaf takes a delay buffer of one of CTS_DELAY_CELLS, the size that
# brings it nearest the target on the estimated new wires, or none. The next round
# extracts the new wires, sizes the buffers again and repairs.
set rehung 0
if {$::env(ECO_ROUND) < $::env(ECO_ROUNDS)} {
    set target [target_arrival]
    set reach $::env(ECO_REHANG_REACH)
    proc micron {value} {
        expr {$value / double([[ord::get_db_block] getDefUnits])}
    }
    # the gate above a net, or none
    proc net_gate {net} {
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                return [$inst getName]
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
        return ""
    }
    # every clock net below core_clk that drives sinks, with its loads' mean arrival
    set leaves {}
    set seen {}
    set stack [list [[$block findBTerm core_clk] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        set arrivals {}
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr count
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {([string match *dfrbp* $master] && [[$iterm getMTerm] getName] eq "CLK") ||
                    ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
                incr sinks
                lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            }
            if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq "sg13g2_slgcp_1"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [$output getNet]
                    }
                }
            }
        }
        set driver [$net getFirstOutput]
        if {$sinks > 0 && $driver ne "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
            lassign [$driver getAvgXY] found x y
            dict set leaves [$net getName] [list $net $count [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
                [net_gate $net] [micron $x] [micron $y]]
        }
    }
    # the gates whose flops hang on one leaf alone
    set gate_leaf_count {}
    dict for {name entry} $leaves {
        set gate [lindex $entry 3]
        if {$gate ne ""} {
            dict incr gate_leaf_count $gate
        }
    }
    # outliers, furthest first
    set outliers {}
    foreach pin $core_flops {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        set band [expr {[dict exists $port_names $name] ? $::env(ECO_PORT_BAND) : $::env(ECO_SKEW_BAND)}]
        if {abs($arrival - $target) > $band} {
            lappend outliers [list [expr {abs($arrival - $target)}] $name $arrival $band]
        }
    }
    set gates_done {}
    foreach entry [lsort -real -decreasing -index 0 $outliers] {
        lassign $entry - name arrival band
        set iterm [$block findITerm $name]
        set net [$iterm getNet]
        if {![dict exists $leaves [$net getName]]} {
            continue
        }
        set gate [lindex [dict get $leaves [$net getName]] 3]
        set offset 0.0
        if {$gate ne "" && [dict get $gate_leaf_count $gate] == 1} {
            # move the gate: its flops follow with the gate's own delay
            if {[dict exists $gates_done $gate]} {
                continue
            }
            dict set gates_done $gate 1
            set sink [$block findITerm $gate/CLK]
            set offset [expr {$arrival - [get_property [get_pins $gate/CLK] arrival_max_rise]}]
            set want ""
        } else {
            set sink $iterm
            set want $gate
        }
        set from [$sink getNet]
        lassign [$sink getAvgXY] found x y
        set x [micron $x]
        set y [micron $y]
        set best ""
        set best_arrival $arrival
        dict for {leaf leaf_entry} $leaves {
            lassign $leaf_entry leaf_net count mean leaf_gate leaf_x leaf_y
            if {$leaf_net eq $from || $count >= 8 || $leaf_gate ne $want ||
                    abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
                continue
            }
            set new_arrival [expr {$mean + $offset}]
            if {abs($new_arrival - $target) + 0.01 < abs($best_arrival - $target)} {
                set best $leaf
                set best_arrival $new_arrival
            }
        }
        # a leaf whose edge would pass the clock slew aim with the new load is no move
        if {$best ne ""} {
            set to_net [lindex [dict get $leaves $best] 0]
            $sink disconnect
            $sink connect $to_net
            if {[buffer_slew [[$to_net getFirstOutput] getInst]] > $::env(ECO_CLOCK_SLEW_AIM)} {
                $sink disconnect
                $sink connect $from
                puts [format "eco: %s finds no move to %s, which would pass the clock slew aim" \
                    [expr {$sink eq $iterm ? $name : "$gate/CLK"}] $best]
                set best ""
            }
        }
        if {$best eq "" && $arrival < $target} {
            # an early sink with no leaf takes a delay buffer of the size that brings it
            # nearest the target, or none where no size brings it nearer
            set sink_name [expr {$sink eq $iterm ? $name : "$gate/CLK"}]
            set sink_pin [get_pins $sink_name]
            set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_DELAY_CELLS) 0] -load_pins $sink_pin \
                -buffer_name eco_skew_delay -net_name eco_skew_delay]
            set buffer_input [get_pins [get_full_name $buffer]/A]
            set best_cell ""
            set best_arrival $arrival
            set buffer_inst [$block findInst [get_full_name $buffer]]
            foreach cell $::env(CTS_DELAY_CELLS) {
                replace_cell $buffer $cell
                if {[buffer_slew $buffer_inst] > $::env(ECO_CLOCK_SLEW_AIM)} {
                    continue
                }
                # the buffer's own delay, from its input to the sink, both on estimated wires
                set delayed [expr {$arrival + [get_property $sink_pin arrival_max_rise] - [get_property $buffer_input arrival_max_rise]}]
                if {abs($delayed - $target) + 0.01 < abs($best_arrival - $target)} {
                    set best_cell $cell
                    set best_arrival $delayed
                }
            }
            if {$best_cell eq ""} {
                set inst [$block findInst [get_full_name $buffer]]
                set delay_net [[$inst findITerm X] getNet]
                $sink disconnect
                $sink connect $from
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $delay_net
                puts [format "eco: %s stays %+.3f ns off the target, no leaf within %.0f um and no delay brings it nearer" \
                    $sink_name [expr {$arrival - $target}] $reach]
                continue
            }
            replace_cell $buffer $best_cell
            set_dont_touch $buffer
            incr rehung
            puts [format "eco: %s takes a delay %s, arrival %.3f to about %.3f (target %.3f)" \
                $sink_name $best_cell $arrival $best_arrival $target]
            continue
        }
        if {$best eq ""} {
            puts [format "eco: %s stays %+.3f ns off the target, no leaf within %.0f um brings it nearer" \
                [expr {$sink eq $iterm ? $name : "$gate/CLK"}] [expr {$arrival - $target}] $reach]
            continue
        }
        dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
        incr rehung
        puts [format "eco: %s moves to %s, arrival %.3f to about %.3f (target %.3f)" \
            [expr {$sink eq $iterm ? $name : "$gate/CLK"}] $best $arrival $best_arrival $target]
    }
    puts "eco: $removed port delays taken out, $rehung sinks re-hung"
}

set counts [count_violations]

# Repair where a margin is short
# Global routing foretells some long wires poorly, so the extracted slack can fall short of
# what the route stage repaired to.
set failing [expr {[dict get $counts slew] + [dict get $counts capacitance] > 0 || $resized + $removed + $rehung > 0}]
foreach scene {slow fast shift_slow shift_fast} {
    if {[dict get $counts ${scene}_setup] < $::env(ECO_SETUP_MARGIN) ||
            [dict get $counts ${scene}_hold] < $::env(HOLD_MARGIN)} {
        set failing 1
    }
}

# Keep the routed database where every margin holds
# It is copied, so that the database stays exactly the routed one.
if {!$failing} {
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    file mtime $::env(ECO_OUTPUT) [clock seconds]
    puts "eco: nothing to repair, the routed database is kept"
} else {
    # Repair on the extracted wires
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    # ECO_HOLD_ROUNDS = last repairs hold in the last round alone, on the final extraction
    if {$::env(ECO_HOLD_ROUNDS) eq "all" || $::env(ECO_ROUND) == $::env(ECO_ROUNDS)} {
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
    } else {
        puts "eco: hold is left to the last round"
    }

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
    write_db $::env(ECO_OUTPUT)
    puts "eco: repaired database written, the finish stage times it on new parasitics"
}
