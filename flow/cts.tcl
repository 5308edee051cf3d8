# Demapper clock tree

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::clock_tree_built 0
read_sdc -mode func $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Read the core outline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]
set quarter_x [expr {($core_x1 - $core_x0) / 4.0}]
set quarter_y [expr {($core_y1 - $core_y0) / 4.0}]

# Collect the macro keep-outs
# A tree cell must stand clear of every macro and its halo, with room for the cell itself.
set halo $::env(MACRO_HALO)
set clearance 5.0
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend keepouts [list \
        [expr {[microns [$box xMin]] - $halo - $clearance}] [expr {[microns [$box yMin]] - $halo - $clearance}] \
        [expr {[microns [$box xMax]] + $halo + $clearance}] [expr {[microns [$box yMax]] + $halo + $clearance}]]
}
puts "cts: [llength $macros] macros"

proc blocked {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Walk from a point towards another until it leaves every keep-out
proc open_point {x y toward_x toward_y} {
    set length [expr {hypot($toward_x - $x, $toward_y - $y)}]
    set steps [expr {max(1, int(ceil($length)))}]
    for {set i 0} {$i <= $steps} {incr i} {
        set px [expr {$x + ($toward_x - $x) * $i / double($steps)}]
        set py [expr {$y + ($toward_y - $y) * $i / double($steps)}]
        if {![blocked $px $py]} {
            return [list $px $py]
        }
    }
    error "cts: no open place between ($x, $y) and ($toward_x, $toward_y)"
}

# Find the LLR FIFO channel
# It is the gap between two macros that are stacked by the east edge of the core.
set channel {}
set channel_gap 0.0
foreach lower $macros {
    foreach upper $macros {
        lassign $lower - lx0 ly0 lx1 ly1
        lassign $upper - ux0 uy0 ux1 uy1
        set east_limit [expr {$core_x1 - $::env(LLR_EAST_GAP) - 1.0}]
        if {$uy0 <= $ly1 || $lx1 < $east_limit || $ux1 < $east_limit} {
            continue
        }
        if {min($lx1, $ux1) - max($lx0, $ux0) <= 0} {
            continue
        }
        if {$channel eq "" || $uy0 - $ly1 < $channel_gap} {
            set channel [list [expr {max($lx0, $ux0)}] $ly1 $core_x1 $uy0]
            set channel_gap [expr {$uy0 - $ly1}]
        }
    }
}
if {$channel eq ""} {
    error "cts: no pair of macros forms a channel on the east edge"
}
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set mouth_x [expr {$channel_x0 - $halo - 2.0 * $clearance}]
set mouth_y [expr {($channel_y0 + $channel_y1) / 2.0}]
puts [format "cts: channel %.1f to %.1f um high, west mouth at (%.1f, %.1f)" $channel_y0 $channel_y1 $mouth_x $mouth_y]

# Find the clock pin
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Place one tree buffer
# Each drives a net of its own, marked as a clock net, and stays where it is put until legalization.
set tree_cell [[ord::get_db] findMaster sg13g2_buf_16]
set tree_cells {}
proc tree_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::tree_cell $name]
    set width [$::tree_cell getWidth]
    set height [$::tree_cell getHeight]
    $inst setLocation [expr {round($x * $::dbu - $width / 2.0)}] [expr {round($y * $::dbu - $height / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::tree_cells $name
    return $net
}

# Take the sinks off the clock pin
set sinks {}
foreach iterm [$root_net getITerms] {
    lappend sinks $iterm
    $iterm disconnect
}
puts "cts: core_clk drives [llength $sinks] pins before the tree"

# Buffer the trunk from the pin to the core centre
# Buffers stand at most trunk_spacing apart, so the trunk's slew stays well under the
# clock limit on its long Metal wires.
set trunk_spacing 250.0
set start_y [expr {$core_y0 + 10.0}]
set length [expr {hypot($center_x - $pin_x, $center_y - $start_y)}]
set trunk_count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
set net $root_net
for {set i 0} {$i < $trunk_count} {incr i} {
    set x [expr {$pin_x + ($center_x - $pin_x) * $i / double($trunk_count)}]
    set y [expr {$start_y + ($center_y - $start_y) * $i / double($trunk_count)}]
    set net [tree_buffer cts_trunk_$i {*}[open_point $x $y $center_x $center_y] $net]
}
set trunk_net $net

# Build the H-tree to four quadrant taps
set taps {}
set h_net [tree_buffer cts_htree {*}[open_point $center_x $center_y $center_x $center_y] $trunk_net]
foreach side {west east} sign {-1 1} {
    set arm_x [expr {$center_x + $sign * $quarter_x}]
    set arm_net [tree_buffer cts_arm_$side {*}[open_point $arm_x $center_y $center_x $center_y] $h_net]
    foreach half {south north} vertical {-1 1} {
        set tap_y [expr {$center_y + $vertical * $quarter_y}]
        set tap_point [open_point $arm_x $tap_y $arm_x $center_y]
        set tap_net [tree_buffer cts_tap_${half}_$side {*}$tap_point $arm_net]
        dict set taps ${half}_$side [list $tap_net {*}$tap_point]
        puts [format "cts: tap %s at (%.1f, %.1f)" ${half}_$side {*}$tap_point]
    }
}

# Branch from the trunk to the channel mouth
# The branch has as many buffers as the H-tree path to a quadrant tap, so that both reach
# their taps at about the same time.
set net $trunk_net
set run_y [expr {abs($mouth_y - $center_y)}]
set run_x [expr {abs($mouth_x - $center_x)}]
foreach share {0.33 0.67} name {cts_channel_0 cts_channel_1} {
    set along [expr {$share * ($run_x + $run_y)}]
    if {$along <= $run_y} {
        set x $center_x
        set y [expr {$center_y + ($mouth_y > $center_y ? 1 : -1) * $along}]
    } else {
        set x [expr {$center_x + ($mouth_x > $center_x ? 1 : -1) * ($along - $run_y)}]
        set y $mouth_y
    }
    set net [tree_buffer $name {*}[open_point $x $y $center_x $center_y] $net]
}
set channel_net [tree_buffer cts_tap_channel {*}[open_point $mouth_x $mouth_y $center_x $mouth_y] $net]
dict set taps channel [list $channel_net $mouth_x $mouth_y]

# Hang each sink on its tap
# Sinks in the channel, the LLR FIFO clock pins on its edges among them, take the channel
# tap; every other sink takes the tap of its quadrant.
set counts {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    set x [microns $x]
    set y [microns $y]
    if {$x >= $channel_x0 - $halo && $y >= $channel_y0 - 1.0 && $y <= $channel_y1 + 1.0} {
        set tap channel
    } else {
        set tap [expr {$y < $center_y ? "south" : "north"}]_[expr {$x < $center_x ? "west" : "east"}]
    }
    $iterm connect [lindex [dict get $taps $tap] 0]
    dict incr counts $tap
}
dict for {tap count} $counts {
    puts "cts: tap $tap drives $count pins"
}

# Find the nets behind clock gates
set gate_masters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_clock_gate]} {
        dict set gate_masters [get_name $cell] 1
    }
}
set tap_nets [lmap tap [dict keys $taps] { lindex [dict get $taps $tap] 0 }]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set pending [concat $tap_nets [list $cfg_net]]
set gated_nets {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $gate_masters [[$inst getMaster] getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [$out getNet]
                lappend gated_nets [[$out getNet] getName]
            }
        }
    }
}
puts "cts: [llength $gated_nets] nets behind clock gates"

# Build the trees behind the clock gates
# These go first, so that the taps' trees are later built and balanced against the time
# behind each gate. The library's fanout limit of 8 binds the clock nets too, so each leaf
# drives 8 sinks at most. A gate with no more sinks than that gets no tree of its own: the
# buffer beside it drives them.
set small_nets {}
set large_nets {}
foreach name $gated_nets {
    set loads [lmap iterm [[$block findNet $name] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] <= $::env(CTS_GATE_DIRECT_FANOUT)} {
        lappend small_nets $name
    } else {
        lappend large_nets $name
    }
}
puts "cts: [llength $small_nets] gates drive their sinks from one buffer, [llength $large_nets] get a tree"
set buffer_options [list -buf_list $::env(CTS_BUFFER_CELLS)]
if {[llength $large_nets]} {
    clock_tree_synthesis -clk_nets $large_nets -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) \
        -root_buf $::env(CTS_GATE_ROOT_CELL) {*}$buffer_options
}

# Size the gated trees down
# The builder sizes its cells by load and gives a leaf of eight flops the largest buffer,
# with edges far sharper than the clock limit needs. Each cell of these trees, leaves
# first, takes the smallest of the sizing cells that keeps the slow corner's estimated
# slew at its loads within the aim.
proc load_slew {inst} {
    set slew 0.0
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $slew
}
set gated_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend gated_cells [list [expr {[string match clkbuf_leaf_* [$inst getName]] ? 0 : 1}] $inst]
    }
}
set gated_cells [lmap entry [lsort -integer -index 0 $gated_cells] { lindex $entry 1 }]
if {[llength $::env(CTS_SIZING_CELLS)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sized {}
    foreach inst $gated_cells {
        set original [[$inst getMaster] getName]
        set smaller [lrange $::env(CTS_SIZING_CELLS) 0 [expr {[lsearch -exact $::env(CTS_SIZING_CELLS) $original] - 1}]]
        foreach cell $smaller {
            replace_cell [get_cells [$inst getName]] $cell
            if {[load_slew $inst] <= $::env(CTS_SLEW_AIM)} {
                break
            }
            replace_cell [get_cells [$inst getName]] $original
        }
        dict incr sized "$original>[[$inst getMaster] getName]"
    }
    puts "cts: gated tree cells sized: $sized"
}

# Drive each gate's tree from beside the gate
# The builder puts a tree's first cell among its sinks, up to 135 um from the gate, and
# the gate's single weak size drove that wire at up to 0.36 ns of slew at the slow corner.
# A buffer with a small input next to every gate takes the wire, which also keeps the
# delay behind each gate alike.
set drive_buffers {}
foreach name $gated_nets {
    set gate [[[$block findNet $name] getFirstOutput] getInst]
    lassign [$gate getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(CTS_GATE_ROOT_CELL) -net [get_nets $name] \
        -location [list [microns $x] [microns $y]] -buffer_name cts_gate_drive -net_name cts_gate_drive]
    lappend tree_cells [get_full_name $buffer]
    lappend drive_buffers $buffer
}
puts "cts: [llength $gated_nets] gates drive a buffer beside them"

# Size up the gate buffers that give too slow an edge
# A gate's few flops, or the first cell of its tree, can lie far from the gate. Where the
# slow corner's estimated slew at a load of the buffer passes the aim, the stronger cell
# takes it. The gated trees then keep their sizes while the taps' trees are built and
# balanced against them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
foreach buffer $drive_buffers {
    if {[load_slew [$block findInst [get_full_name $buffer]]] > $::env(CTS_SLEW_AIM)} {
        replace_cell $buffer $::env(CTS_GATE_STRONG_CELL)
        incr resized
    }
}
puts "cts: [llength $drive_buffers] gate buffers, $resized of them sized up to $::env(CTS_GATE_STRONG_CELL)"
set_dont_touch [concat [lmap inst $gated_cells { $inst getName }] [lmap buffer $drive_buffers { get_full_name $buffer }]]

# Time the read ports early
# Port A of every SRAM is its read port. Its clock pins are built 0.4 ns ahead of the flops,
# which gives the read path that time and eases the address hold. The write-port pins stay
# balanced with the flops, because the update path into them is a single-cycle path.
set read_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_*CLK"]
set_clock_latency -0.4 $read_clocks
puts "cts: [llength $read_clocks] read-port clock pins set 0.4 ns early"

# Build the branches below the taps and the cfg_clk tree
set root_nets [concat [lmap net $tap_nets { $net getName }] [list [$cfg_net getName]]]
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -latency_as_skew \
    {*}$buffer_options

# Split tap nets over the fanout limit
# The builder can hang more than eight branches on a tap, which breaks the library's fanout
# limit of 8. Every branch of such a tap then goes behind one of a few equal buffers at the
# tap, grouped by direction, so that all branches of the tap keep the same number of stages.
foreach tap_net $tap_nets {
    set driver [$tap_net getFirstOutput]
    set loads [lmap iterm [$tap_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] <= 8} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set by_angle [lsort -real -index 0 [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list [expr {atan2($y - $driver_y, $x - $driver_x)}] $iterm
    }]]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set tap_name [[$driver getInst] getName]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $by_angle [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins [lmap entry $members {
            set iterm [lindex $entry 1]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set name ${tap_name}_split_$group
        set buffer [insert_buffer -buffer_cell $::env(CTS_SPLIT_CELL) -load_pins $pins \
            -location [list [microns $driver_x] [microns $driver_y]] -buffer_name $name -net_name $name]
        lappend tree_cells [get_full_name $buffer]
    }
    puts "cts: [llength $loads] branches of [$tap_net getName] split over $groups equal buffers"
}

# Map each flop to its tap
set tap_names [lmap tap [dict keys $taps] { string cat cts_tap_ $tap }]
set tap_flops {}
foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    set net [[$block findITerm [get_full_name $pin]] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst getName] in $tap_names} {
            dict lappend tap_flops [$inst getName] $pin
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
}

# Balance the taps
# The builder balances each tap's tree on its own. Each round, every tap whose flops are
# early against the latest tap by more than the tolerance tries a delay buffer ahead of it
# in each of the delay cells, and keeps the one that brings its mean closest to the latest
# mean without passing it by more than the tolerance, or none if none comes closer than
# the tap already is.
set_propagated_clock [all_clocks]
proc tap_means {} {
    estimate_parasitics -placement
    set means {}
    dict for {tap pins} $::tap_flops {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        dict set means $tap [expr {$total / [llength $pins]}]
    }
    return $means
}
proc format_means {means} {
    lmap {tap mean} $means { format %s=%.3f [string range $tap 8 end] $mean }
}
set tolerance $::env(CTS_TAP_TOLERANCE)
set delay_cells $::env(CTS_DELAY_CELLS)
set means [tap_means]
for {set round 0} {$round < 10} {incr round} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "cts: round $round, target [format %.3f $target], tap means [format_means $means]"
    set early_taps [lmap {tap mean} $means { if {$target - $mean > $tolerance} { set tap } else continue }]
    if {![llength $early_taps]} {
        break
    }

    # Insert one delay buffer ahead of each early tap
    set trials {}
    set buffers {}
    foreach tap $early_taps {
        set inst [$block findInst $tap]
        lassign [$inst getLocation] x y
        set name ${tap}_delay_$round
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $tap/A] \
            -location [list [microns $x] [microns [expr {$y + [[$inst getMaster] getHeight]}]]] \
            -buffer_name $name -net_name $name]
        dict set buffers $tap [get_full_name $buffer]
        dict set trials $tap [list [dict get $means $tap] none]
    }

    # Try each delay cell on every early tap at once
    # The taps' trees are apart, so one timing update serves all of them.
    foreach cell $delay_cells {
        foreach tap $early_taps {
            replace_cell [get_cells [dict get $buffers $tap]] $cell
        }
        set tried [tap_means]
        foreach tap $early_taps {
            lassign [dict get $trials $tap] best_mean best_cell
            set mean [dict get $tried $tap]
            if {$mean <= $target + $tolerance && abs($target - $mean) < abs($target - $best_mean)} {
                dict set trials $tap [list $mean $cell]
            }
        }
    }

    # Keep the best cell of each tap, or take the buffer out again
    set kept 0
    foreach tap $early_taps {
        lassign [dict get $trials $tap] best_mean best_cell
        set buffer [$block findInst [dict get $buffers $tap]]
        if {$best_cell eq "none"} {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm X] getNet]
            set tap_input [[$block findInst $tap] findITerm A]
            $tap_input disconnect
            $tap_input connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        } else {
            replace_cell [get_cells [dict get $buffers $tap]] $best_cell
            lappend tree_cells [dict get $buffers $tap]
            incr kept
            puts [format "cts: %s takes %s, mean %.3f" $tap $best_cell $best_mean]
        }
    }
    set means [tap_means]
    if {!$kept} {
        break
    }
}
puts "cts: tap means [format_means $means]"

# Bring early port registers to the mean
# The neighbours balance their interface flops against the mean arrival, so a port register
# that the builder left early moves to a nearby leaf of the same gate, or of no gate, whose
# flops arrive near the mean and which drives fewer than eight pins.
set port_registers {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && [$end is_check]} {
        dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
    }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
        foreach start [get_fanin -to [$end pin] -flat -startpoints_only] {
            dict set port_registers [get_full_name $start] 1
        }
    }
}
set flop_pins [concat {*}[dict values $tap_flops]]
set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins { get_property $pin arrival_max_rise }]] / [llength $flop_pins]}]
set tolerance $::env(CTS_PORT_TOLERANCE)

# Name the gate above a clock net, or none
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::gate_masters [[$inst getMaster] getName]]} {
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

# List the leaves that could take a register
set leaves {}
foreach pin $flop_pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    set arrivals [lmap load $loads {
        set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        get_property $load_pin arrival_max_rise
    }]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    dict set leaves [$net getName] [list $net [llength $loads] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [gate_above $net] [microns $x] [microns $y]]
}

set moved 0
set early 0
set unplaced {}
foreach pin $flop_pins {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $port_registers $name] || $flop_mean - $arrival <= $tolerance} {
        continue
    }
    incr early
    set iterm [$block findITerm $name]
    set net [$iterm getNet]
    set gate [gate_above $net]
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set best ""
    set best_distance $::env(CTS_PORT_REACH)
    dict for {leaf entry} $leaves {
        lassign $entry leaf_net count mean leaf_gate leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_net ne $net && $count < 8 && $leaf_gate eq $gate && abs($mean - $flop_mean) <= $tolerance &&
                $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend unplaced $name
        continue
    }
    $iterm disconnect
    $iterm connect [lindex [dict get $leaves $best] 0]
    estimate_parasitics -placement
    set new_arrival [get_property $pin arrival_max_rise]
    if {abs($new_arrival - $flop_mean) >= abs($arrival - $flop_mean)} {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        puts [format "cts: %s early by %.3f, %s brings it no nearer" $name [expr {$flop_mean - $arrival}] $best]
        continue
    }
    dict set leaves $best [lreplace [dict get $leaves $best] 1 1 [expr {[lindex [dict get $leaves $best] 1] + 1}]]
    incr moved
    puts [format "cts: %s moves to %s, %.0f um away, arrival %.3f to %.3f (mean %.3f)" \
        $name $best $best_distance $arrival $new_arrival $flop_mean]
}
puts [format "cts: %d port registers, %d early by over %.3f, %d moved" [dict size $port_registers] $early $tolerance $moved]

# Delay the early port registers that found no leaf
# A delay buffer of its own on the clock pin takes the size that brings the register nearest
# the mean, and is taken out again where every size leaves it further from the mean than
# it was. One size step moves it by more than the tolerance, so the ECO stage sizes it
# again on the routed wires.
foreach name $unplaced {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
        -buffer_name cts_port_delay -net_name cts_port_delay]
    set best_cell ""
    set best_arrival $arrival
    foreach cell $delay_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set delayed [get_property $pin arrival_max_rise]
        if {abs($delayed - $flop_mean) < abs($best_arrival - $flop_mean)} {
            set best_cell $cell
            set best_arrival $delayed
        }
    }
    if {$best_cell eq ""} {
        # No size brings it nearer the mean than it is without one: the buffer goes again,
        # and the register keeps its leaf.
        set inst [$block findInst [get_full_name $buffer]]
        set leaf_net [[$inst findITerm A] getNet]
        set delay_net [[$inst findITerm X] getNet]
        set iterm [$block findITerm $name]
        $iterm disconnect
        $iterm connect $leaf_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        puts [format "cts: %s early by %.3f, no delay brings it nearer, arrival %.3f (mean %.3f)" $name \
            [expr {$flop_mean - $arrival}] [get_property $pin arrival_max_rise] $flop_mean]
        continue
    }
    replace_cell $buffer $best_cell
    lappend tree_cells [get_full_name $buffer]
    puts [format "cts: %s takes a delay %s, arrival %.3f to %.3f (mean %.3f)" $name $best_cell $arrival $best_arrival $flop_mean]
}

# Delay the early port registers of the other clocks
# CTS_PORT_CLOCKS names further clocks whose port registers are held to their own clock's
# mean arrival in the same way, by a delay buffer only, kept where a size brings the
# register nearer the mean.
foreach clock_name $::env(CTS_PORT_CLOCKS) {
    set clock_pins [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins]
    set clock_mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]] / [llength $clock_pins]}]
    set delayed 0
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $port_registers $name] || $clock_mean - $arrival <= $tolerance} {
            continue
        }
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
            -buffer_name cts_port_delay -net_name cts_port_delay]
        set best_cell ""
        set best_arrival $arrival
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set later [get_property $pin arrival_max_rise]
            if {abs($later - $clock_mean) < abs($best_arrival - $clock_mean)} {
                set best_cell $cell
                set best_arrival $later
            }
        }
        if {$best_cell eq ""} {
            set inst [$block findInst [get_full_name $buffer]]
            set leaf_net [[$inst findITerm A] getNet]
            set delay_net [[$inst findITerm X] getNet]
            set iterm [$block findITerm $name]
            $iterm disconnect
            $iterm connect $leaf_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            puts [format "cts: %s early by %.3f on %s, no delay brings it nearer" $name [expr {$clock_mean - $arrival}] $clock_name]
            continue
        }
        replace_cell $buffer $best_cell
        lappend tree_cells [get_full_name $buffer]
        incr delayed
        puts [format "cts: %s takes a delay %s, arrival %.3f to %.3f (%s mean %.3f)" $name $best_cell $arrival \
            $best_arrival $clock_name $clock_mean]
    }
    puts [format "cts: %s: %d port registers delayed, mean %.3f" $clock_name $delayed $clock_mean]
}

set_dont_touch $tree_cells

# Time both modes with the built tree
# Shift mode joins here, so that its scan paths and both clocks on one tester clock
# get their hold repair too.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The tree's loads and the cells that it moved change the data nets next to it.
repair_design

# Repair setup
# The margin covers what global routing takes back before extraction returns it.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# Repair hold at both corners
# The SRAMs' address and data pins need up to 1 ns of hold, so their clock pins get a larger
# hold uncertainty for this repair alone, which leaves them SRAM_HOLD_MARGIN in hand.
# HOLD_REPAIR_CTS = 0 leaves hold to the timing ECO's extracted wires.
if {$::env(HOLD_REPAIR_CTS)} {
    set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] $sram_clocks
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    foreach mode {func shift} {
        set_mode $mode
        unset_clock_uncertainty -hold $sram_clocks
    }
    set_mode func
} else {
    puts "cts: hold is left to the timing ECO"
}

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
    set found [sta::find_scene $scene]
    puts [format "cts: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $scene \
        [expr {1e9 * [sta::worst_slack_scene $found max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}] \
        [expr {1e9 * [sta::worst_slack_scene $found min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $found min]}]]
}
puts "cts: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
 [sta::max_fanout_violation_count] fanout violations"
report_check_types -max_slew -violators
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew
report_design_area

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
