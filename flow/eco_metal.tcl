# Demapper metal-only change

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_NETS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

# Note each net's pins before the change
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Start an incremental global route
# The router follows every connection made from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Find the target nets
# The decode nets come from simulating the read data cones of release 1.1's netlist; the
# rest follow from instance and pin names.
set rdata_gate [find_inst u_regs.u_rdata_gate.u_cell]
set done [[$rdata_gate findITerm GATE] getNet]
set read_status_n [find_net $eco_net(read_status_n)]
set is_id_n [find_net $eco_net(is_id_n)]
set write_n [find_net $eco_net(write_n)]
set llr_valid [find_net $eco_net(llr_valid)]
set llr_ready [find_net $eco_net(llr_ready)]
foreach bit {0 1 4} {
    set flop [find_inst "u_regs.rdata\\\[$bit\\\]\$_DFF_PP0_"]
    set rdata_flop($bit) $flop
    set rdata_next($bit) [[$flop findITerm D] getNet]
}
foreach name {done read_status_n is_id_n write_n llr_valid llr_ready} {
    set net [set $name]
    puts "eco: target $name is net [$net getName], driven at ([join [lmap v [centre [[driver_of $net] getInst]] {um $v}] {, }])"
}

# List the free spare cells
# A spare is free while none of its inputs but the flop's clock has left its tie cell.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+_r\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
        continue
    }
    if {[string match tie* $kind] || $kind in {hi lo}} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"
                && ![string match spare_* [[$iterm getNet] getName]]} {
            set used 1
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $kind $inst
    }
}
dict for {kind cells} $free {
    puts "eco: [llength $cells] free spare $kind cells"
}

# Take the nearest free spare of a kind
set used_cells {}
proc take_spare {kind point purpose} {
    set best ""
    foreach inst [dict get $::free $kind] {
        set reach [distance [centre $inst] $point]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind left"
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    $best setDoNotTouch 0
    lappend ::used_cells [list $best $purpose]
    return $best
}

# Connect one pin
# An input leaves its tie net for the target; an output drives a new net. A net that
# repair must leave alone, such as a scan enable leaf, stays marked so after the change.
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc output_net {inst pin name} {
    set net [new_net $name]
    hook $inst $pin $net
    return $net
}

proc midpoint {a b {share 0.5}} {
    return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
}

# Trace the scan chains
# Each chain is followed back from its output through the scan data pins, across buffers
# and the lockup latch.
proc chain_of {port} {
    set net [[$::block findBTerm $port] getNet]
    set flops {}
    while {1} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            break
        }
        set inst [$source getInst]
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL"} {
            lappend flops $inst
            set net [$scan_data getNet]
        } elseif {[$inst findITerm D] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [lreverse $flops]
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    dict set chains $chain [chain_of scan_out\[$chain\]]
}
set lengths [lmap {chain flops} $chains { llength $flops }]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "eco: chain lengths before [join $lengths { }]"

# Take the spares
# The flag register takes the free spare flop that needs the least new wire: its stitch
# into a shortest chain, and its distance to the read decode, to the stall beside the LLR
# port and to the STATUS bit it feeds. Chain 0 is left out, because it begins with the
# cfg_clk flops and their lockup latch. The clear term is formed at the read decode, the
# stall beside the LLR port, and each read data bit gets the mux nearest its register.
set decode_point [midpoint [centre [[driver_of $read_status_n] getInst]] [centre $rdata_gate]]
set llr_point [midpoint [centre [[driver_of $llr_valid] getInst]] [centre [[driver_of $llr_ready] getInst]]]
set valid_inverter [take_spare inv $llr_point "llr_valid inverted"]
set stall_gate [take_spare nor2 [centre $valid_inverter] "LLR stall"]
set best ""
foreach candidate [dict get $free sdfrbpq] {
    set here [centre $candidate]
    set reach [expr {[distance $here $decode_point] + [distance $here [centre $stall_gate]] + [distance $here [centre $rdata_flop(4)]]}]
    dict for {chain flops} $chains {
        if {[llength $flops] != $shortest || $chain == 0} {
            continue
        }
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set previous [lindex $flops [expr {$index - 1}]]
            set following [lindex $flops $index]
            set cost [expr {$reach + [distance [centre $previous] $here] + [distance $here [centre $following]] \
                - [distance [centre $previous] [centre $following]]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $candidate $chain $index $previous $following]
                set best_cost $cost
                set best_reach $reach
            }
        }
    }
}
lassign $best flag stitch_chain stitch_index previous following
set flag [take_spare sdfrbpq [centre $flag] "STATUS.llr_stalled register"]
set here [centre $flag]
set stitch_cost [expr {$best_cost - $best_reach}]
puts "eco: the flag register is [$flag getName], [um $best_reach] um from the decode, the stall and rdata\[4\]"
set read_status_inverter [take_spare inv $decode_point "STATUS read decode"]
set clear_gate [take_spare nand2 [centre $read_status_inverter] "STATUS read clear"]
set loop_gate [take_spare a21oi $here "STATUS.llr_stalled next state"]
set next_inverter [take_spare inv $here "STATUS.llr_stalled next state"]
set mux(0) [take_spare mux2 [centre $rdata_flop(0)] "rdata\[0\] select"]
set mux(1) [take_spare mux2 [centre $rdata_flop(1)] "rdata\[1\] select"]
set mux(4) [take_spare mux2 [centre $rdata_flop(4)] "rdata\[4\] select"]

# Carry a net to far pins
# A wire longer than half of ECO_REPEATER_SPAN gets an inverter pair of the spares near its
# driver and another every span, each taken from a group that has both inverters free and
# stands within half a span of the point, so that the slew stays inside the transition
# limit and the driver's own loads see no more wire.
set span [expr {round($::env(ECO_REPEATER_SPAN) * $dbu)}]
set repeaters 0

proc take_pair {point} {
    set best ""
    foreach first [dict get $::free inv] {
        regsub {_inv_\d+$} [$first getName] {} group
        set mates [lsearch -all -inline -glob [lmap inst [dict get $::free inv] { $inst getName }] ${group}_inv_*]
        if {[llength $mates] < 2} {
            continue
        }
        set reach [distance [centre $first] $point]
        if {$reach <= $::span / 2 && ($best eq "" || $reach < $best_reach)} {
            set best $group
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        return {}
    }
    set pair {}
    foreach name [lsort [lsearch -all -inline -glob [lmap inst [dict get $::free inv] { $inst getName }] ${best}_inv_*]] {
        set inst [find_inst $name]
        dict set ::free inv [lsearch -all -inline -not -exact [dict get $::free inv] $inst]
        $inst setDoNotTouch 0
        lappend pair $inst
    }
    return [lrange $pair 0 1]
}

proc carry {net from to name} {
    set reach [distance $from $to]
    for {set step 0} {$reach - $step > $::span / 2} {incr step $::span} {
        set pair [take_pair [midpoint $from $to [expr {double($step) / $reach}]]]
        if {$pair eq {}} {
            continue
        }
        lassign $pair first second
        incr ::repeaters
        foreach inst $pair {
            lappend ::used_cells [list $inst "repeater $::repeaters of [$net getName] ($name)"]
        }
        hook $first A $net
        set middle [output_net $first Y eco_${name}_${::repeaters}_n]
        hook $second A $middle
        set net [output_net $second Y eco_${name}_$::repeaters]
    }
    return $net
}

# Connect a net to new pins
# The pins are given as instance and pin pairs, and the net is carried to their centre.
proc connect {net name args} {
    set x 0
    set y 0
    foreach {inst pin} $args {
        lassign [centre $inst] px py
        incr x $px
        incr y $py
    }
    set count [expr {[llength $args] / 2}]
    set target [list [expr {$x / $count}] [expr {$y / $count}]]
    set net [carry $net [centre [[driver_of $net] getInst]] $target $name]
    foreach {inst pin} $args {
        hook $inst $pin $net
    }
}

# Take the decode nets first
# Their drivers are the weakest, so they get the repeater groups nearest to them.
connect $is_id_n id_n $mux(0) S $mux(1) S
connect $write_n write_n $mux(1) A0

# Build the clear term
# clear_n = ~(done & read_status), low at the edge that takes a STATUS read into rdata
set flag_net [output_net $flag Q eco_llr_stalled]
connect $read_status_n status_read_n $read_status_inverter A $mux(4) S
set read_status [output_net $read_status_inverter Y eco_status_read]
connect $done done $clear_gate A
connect $read_status status_read $clear_gate B
set clear_n [output_net $clear_gate Y eco_status_clear_n]

# Build the stall term beside the LLR port
connect $llr_valid llr_valid $valid_inverter A
set valid_n [output_net $valid_inverter Y eco_llr_valid_n]
connect $valid_n llr_valid_n $stall_gate A
connect $llr_ready llr_ready $stall_gate B
set stall [output_net $stall_gate Y eco_llr_stall]

# Close the flag's loop
# next = stall | (flag & clear_n), as an and-or-invert and an inverter
connect $flag_net llr_stalled $loop_gate A1
connect $clear_n status_clear_n $loop_gate A2
connect $stall llr_stall $loop_gate B1
set next_n [output_net $loop_gate Y eco_llr_stalled_next_n]
connect $next_n llr_stalled_next_n $next_inverter A
set next [output_net $next_inverter Y eco_llr_stalled_next]
connect $next llr_stalled_next $flag D

# Reset the flag from the core reset tree
# The tree is every buffered net behind the reset of the read data registers; the flag
# takes the nearest leaf that drives fewer than eight pins.
set reset_root [[$rdata_flop(4) findITerm RESET_B] getNet]
while {1} {
    set source [driver_of $reset_root]
    set master [[$source getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        break
    }
    set reset_root [[[$source getInst] findITerm A] getNet]
}
set tree [list $reset_root]
set reset_leaf ""
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend tree [[$inst findITerm X] getNet]
        }
    }
    if {$loads < 8} {
        set reach [distance [centre [[driver_of $net] getInst]] $here]
        if {$reset_leaf eq "" || $reach < $reset_reach} {
            set reset_leaf $net
            set reset_reach $reach
        }
    }
}
puts "eco: core reset tree of [llength $tree] nets from [$reset_root getName]; the flag takes [$reset_leaf getName], [um $reset_reach] um away"
hook $flag RESET_B $reset_leaf

# Take the scan enable from the nearest leaf with room
set enable_leaf ""
foreach net [$block getNets] {
    if {![string match scan_en_tree_net_* [$net getName]]} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {SCE}} {
            set leaf 0
        }
    }
    if {!$leaf || $loads >= 8} {
        continue
    }
    set reach [distance [centre [[driver_of $net] getInst]] $here]
    if {$enable_leaf eq "" || $reach < $enable_reach} {
        set enable_leaf $net
        set enable_reach $reach
    }
}
puts "eco: the flag takes scan enable leaf [$enable_leaf getName], [um $enable_reach] um away, [expr {[llength [$enable_leaf getITerms]] - 1}] loads before"
hook $flag SCE $enable_leaf

# Stitch the flag into its chain
set following_data [$following findITerm SCD]
connect [$following_data getNet] scan_stitch $flag SCD
set scan_net [carry $flag_net [centre $flag] [centre $following] scan_stitch]
hook $following SCD $scan_net
puts "eco: the flag joins chain $stitch_chain as flop [expr {$stitch_index + 1}], between [$previous getName] and [$following getName], [um $stitch_cost] um of extra stitch"

# Put the new bits in front of the read data registers
# rdata[0] reads 0 and rdata[1] reads ~access_we on an ID access (ID[7:0] = 0x02), and
# rdata[4] reads the flag on a STATUS read; every other access keeps the old value.
connect $flag_net llr_stalled $mux(4) A0
foreach bit {0 1 4} {
    connect $rdata_next($bit) rdata_old_$bit $mux($bit) A1
    set selected [output_net $mux($bit) X eco_rdata_next_$bit]
    connect $selected rdata_next_$bit $rdata_flop($bit) D
}
puts "eco: $repeaters repeater pairs"

# Check that no cell moved, changed or came
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
            [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco: cell $name is new, moved or changed"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
    error "eco: the cell count changed"
}

# Report where each spare stands
foreach entry $used_cells {
    lassign $entry inst purpose
    set point [centre $inst]
    set far 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set far [expr {max($far, [distance $point [centre [$other getInst]]])}]
            }
        }
    }
    puts [format "eco: spare %-28s at (%s, %s) for %s, farthest pin %s um" [$inst getName] \
        [um [lindex $point 0]] [um [lindex $point 1]] $purpose [um $far]]
}

# Take the wires off every net whose pins changed
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set now [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now} {
        dict set touched $name $net
    }
}

# Route the touched nets alone
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/metal_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# Check the new wires
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/metal_eco_antenna.rpt]
puts "eco: $antennas antenna violations"
check_placement -verbose
write_db $::env(RESULTS_DIR)/metal_eco.odb
puts "eco: metal-only database written, [llength $used_cells] spare cells used"
