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
# drives 8 sinks at most.
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 -max_skew 0.15 -root_buf $::env(CTS_GATE_ROOT_CELL)

# Drive each gate's tree from beside the gate
# The builder puts a tree's first cell among its sinks, up to 135 um from the gate, and
# the gate's single weak size drove that wire at up to 0.36 ns of slew at the slow corner.
# A buffer with a small input next to every gate takes the wire, which also keeps the
# delay behind each gate alike.
foreach name $gated_nets {
    set gate [[[$block findNet $name] getFirstOutput] getInst]
    lassign [$gate getLocation] x y
    set buffer [insert_buffer -buffer_cell $::env(CTS_GATE_ROOT_CELL) -net [get_nets $name] \
        -location [list [microns $x] [microns $y]] -buffer_name cts_gate_drive -net_name cts_gate_drive]
    lappend tree_cells [get_full_name $buffer]
}
puts "cts: [llength $gated_nets] gates drive a buffer beside them"

# Time the read ports early
# Port A of every SRAM is its read port. Its clock pins are built 0.4 ns ahead of the flops,
# which gives the read path that time and eases the address hold. The write-port pins stay
# balanced with the flops, because the update path into them is a single-cycle path.
set read_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_*CLK"]
set_clock_latency -0.4 $read_clocks
puts "cts: [llength $read_clocks] read-port clock pins set 0.4 ns early"

# Build the branches below the taps and the cfg_clk tree
set root_nets [concat [lmap net $tap_nets { $net getName }] [list [$cfg_net getName]]]
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_size 8 -max_skew 0.15 -latency_as_skew

# Split tap nets over the fanout limit
# The builder can hang more than eight branches on a tap, which breaks the library's fanout
# limit of 8. The branches nearest the tap beyond seven go behind one more buffer there.
foreach tap_net $tap_nets {
    set driver [$tap_net getFirstOutput]
    set loads [lmap iterm [$tap_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] <= 8} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set by_distance [lsort -real -index 0 [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm
    }]]
    set moved [lrange $by_distance 0 [expr {[llength $loads] - 8}]]
    set pins [lmap entry $moved {
        set iterm [lindex $entry 1]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    set name [[$driver getInst] getName]_split
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [microns $driver_x] [microns $driver_y]] -buffer_name $name -net_name $name
    puts "cts: [llength $pins] branches of [$tap_net getName] moved behind $name"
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
# The builder balances each tap's tree on its own. Each tap whose flops are early against
# the latest tap gets buffers ahead of it, one a round, until its mean is within 0.05 ns.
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
set means [tap_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 10} {incr round} {
    puts "cts: round $round, tap means [lmap {tap mean} $means { format %s=%.3f [string range $tap 8 end] $mean }]"
    set early_taps [lmap {tap mean} $means { if {$target - $mean > 0.05} { set tap } else continue }]
    if {![llength $early_taps]} {
        break
    }
    foreach tap $early_taps {
        set inst [$block findInst $tap]
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $tap/A] \
            -location [list [microns $x] [microns [expr {$y + [[$inst getMaster] getHeight]}]]] \
            -buffer_name ${tap}_delay -net_name ${tap}_delay]
        lappend tree_cells [get_full_name $buffer]
    }
    set means [tap_means]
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
