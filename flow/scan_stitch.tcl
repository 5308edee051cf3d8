# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc scan_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "scan: net $name exists already"
    }
    return $net
}

# Return the net on an output pin, making one if nothing reads it yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [scan_net "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst neighbour} {
    $inst setLocation {*}[$neighbour getLocation]
    $inst setPlacementStatus PLACED
}

proc is_first_stage {inst} {
    foreach pattern $::env(SCAN_FIRST_STAGES) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Find the flops on cfg_clk
# The clock is traced through its buffers and clock gates, because the constraints are
# read only once the chains exist.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {$pin eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
            lappend found [$inst getName]
        } elseif {$pin eq "CLK" && [string match sg13g2_slgcp* $master]} {
            set output GCLK
        } elseif {[string match sg13g2_buf* $master]} {
            set output X
        } elseif {[string match sg13g2_inv* $master]} {
            set output Y
        }
        if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
            lappend found {*}[clock_sinks [[$inst findITerm $output] getNet]]
        }
    }
    return $found
}
set cfg_names {}
foreach name [clock_sinks [[$block findBTerm cfg_clk] getNet]] {
    dict set cfg_names $name 1
}
set cfg_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[dict exists $cfg_names [$inst getName]]} {
        lappend cfg_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# Order by location along a serpentine
# Bands run west to east and alternate direction, so that neighbours in a chain are
# neighbours on the die and each chain covers a compact stack of bands.
set die [$block getDieArea]
set band_count [expr {4 * $chain_count}]
set band_height [expr {double([$die dy]) / $band_count}]
proc serpentine {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 1 [lsort -index 2 $keyed]]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered { lindex $item 3 }]
}
set cfg_flops [serpentine $cfg_flops $band_height]
set core_flops [serpentine $core_flops $band_height]

# Share the flops out
# Every chain gets the same count to within one; chain 0 starts with the cfg_clk segment,
# because those flops sit beside the south pins where chain 0 begins.
set total [expr {[llength $cfg_flops] + [llength $core_flops]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set next 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    if {$chain == 0} {
        set length [expr {$length - [llength $cfg_flops]}]
    }
    lappend chains [lrange $core_flops $next [expr {$next + $length - 1}]]
    incr next $length
}

# Keep synchronizer first stages off the chain ends
# A first stage at the end would also drive scan_out, a second reader of a metastable node.
set fixed {}
foreach flops $chains {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0 && [is_first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index != $last} {
        set moved [lindex $flops $index]
        set flops [linsert [lreplace $flops $index $index] end $moved]
    }
    lappend fixed $flops
}
set chains $fixed

# Build the lockup latch
# The latch opens while cfg_clk is low, so the first core_clk flop after the cfg_clk
# segment sees the shifted bit half a cycle late and never takes it early.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [scan_net scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net
set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup]
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm GATE_N] connect [[$block findBTerm cfg_clk] getNet]
set lockup_net [scan_net scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net

# Stitch each chain
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set source [$input getNet]
    if {$source eq "NULL"} {
        set source [scan_net "scan_in_$chain"]
        $input connect $source
    }
    set elements {}
    if {$chain == 0 && [llength $cfg_flops]} {
        foreach inst $cfg_flops {
            [$inst findITerm SCD] connect $source
            set source [output_net $inst Q]
            lappend elements [$inst getName]
        }
        [$lockup findITerm D] connect $source
        place_beside $lockup [lindex $cfg_flops end]
        place_beside $tie [lindex $cfg_flops end]
        set source $lockup_net
        lappend elements [$lockup getName]
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $source
        set source [output_net $inst Q]
        lappend elements [$inst getName]
    }

    # Move scan_out from its tie cell onto the last flop
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    if {[llength [$source getBTerms]] == 0} {
        $output connect $source
    } else {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
        set port_net [scan_net "scan_out_$chain"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $port_net
        $output connect $port_net
        place_beside $buffer [lindex $flops end]
    }

    set flop_count [expr {[llength $elements] - ($chain == 0 && [llength $cfg_flops] ? 1 : 0)}]
    puts "scan: chain $chain has $flop_count flops"
    puts $report "chain $chain $flop_count"
    foreach name $elements {
        puts $report "  $name"
    }
}
close $report
puts "scan: [llength $cfg_flops] cfg_clk flops lead chain 0 behind [$lockup getName]"
