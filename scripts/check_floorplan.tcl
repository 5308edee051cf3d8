# Floorplan and scan check

set results $::env(RESULTS_DIR)
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/place.def"}]
set failures 0

proc judge {ok text} {
    global failures
    puts "check: [expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} {
        incr failures
    }
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# Hold the flow's settings to the targets
judge [near $::env(CORE_UTILIZATION) $::env(CHECK_UTILIZATION) 0] \
    "flow utilization setting $::env(CORE_UTILIZATION)% ($::env(CHECK_UTILIZATION)%)"
judge [near $::env(CORE_ASPECT_RATIO) 1.4 0] "flow aspect setting $::env(CORE_ASPECT_RATIO) (1.4)"
judge [near $::env(MACRO_HALO) 20 0] "flow macro halo $::env(MACRO_HALO) um (20 um)"
judge [near $::env(SCAN_CHAINS) 8 0] "flow scan chains $::env(SCAN_CHAINS) (8)"
judge [expr {$::env(MIN_ROUTING_LAYER) eq "Metal1" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
    "flow routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal1 to Metal5)"

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Measure utilization at the floorplan
# The floorplan after the scan swap holds the netlist's own cells, before placement adds buffers.
read_def $results/2_2_scan.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight])}
}
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area_of $inst]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}
set floorplan_utilization [utilization $block]
# The 53% belongs to the 133 MHz grade's RTL freeze, where the outline was derived. The
# 150 MHz grade keeps that outline, and its utilization is a figure that the cell-area goal
# bounds. The compact derivative's outline is its own, with its own utilization.
if {[info exists ::env(SDM_GRADE)] && $::env(SDM_GRADE) eq "150"} {
    puts [format "check: note utilization at the floorplan %.2f%% (150 MHz grade: a figure, not judged)" $floorplan_utilization]
} else {
    judge [near $floorplan_utilization $::env(CHECK_UTILIZATION) 1] \
        [format "utilization at the floorplan %.2f%% (%s +- 1%%)" $floorplan_utilization $::env(CHECK_UTILIZATION)]
}

# Read the placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_def
set block [ord::get_db_block]
puts [format "check: note utilization after placement %.2f%%" [utilization $block]]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
judge [near $aspect 1.4 0.014] [format "outline %.2f x %.2f um, %.3f:1 (1.4:1 wide west to east)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# Hold the die within the grade's limits in each dimension
lassign $::env(CHECK_DIE_MAX) max_width max_height
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
judge [expr {$max_height ne "" && $width <= $max_width + 0.0005 && $height <= $max_height + 0.0005}] \
    [format "die %.2f x %.2f um within %s x %s um" $width $height $max_width $max_height]

# Find the macros by master and wrapper
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set wide RM_IHPSG13_2P_256x32_c2_bm_bist
set narrow RM_IHPSG13_2P_256x16_c2_bm_bist
set plan [list \
    input_fifo $wide $::env(MACRO_INPUT_FIFO) R0 {north west} \
    llr_high $wide $::env(MACRO_LLR_HIGH) R0 {north {east 20}} \
    llr_low $wide $::env(MACRO_LLR_LOW) MX {{east 20}} \
    point_state $wide $::env(MACRO_POINT_STATE) MX {south west} \
    hit_counts $narrow $::env(MACRO_HIT_COUNTS) MX {south}]
set tolerance [expr {round(1.0 * $dbu)}]
foreach {role master pattern orient edges} $plan {
    set found [find_macro $master $pattern]
    if {[llength $found] != 1} {
        judge 0 "$role: [llength $found] instances of $master match $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box($role) [$inst getBBox]
    judge [expr {[$inst getOrient] eq $orient}] "$role [$inst getName] orientation [$inst getOrient] ($orient)"
    foreach edge_offset $edges {
        lassign $edge_offset edge offset
        if {$offset eq ""} {
            set offset 0
        }
        set offset [expr {round($offset * $dbu)}]
        set gap [dict get [list \
            north [expr {[$core yMax] - [$box($role) yMax]}] \
            south [expr {[$box($role) yMin] - [$core yMin]}] \
            east [expr {[$core xMax] - [$box($role) xMax]}] \
            west [expr {[$box($role) xMin] - [$core xMin]}]] $edge]
        judge [expr {$gap >= $offset && $gap <= $offset + $tolerance}] \
            [format "%s %.0f um from the %s core edge (%.2f um)" $role [expr {$offset / double($dbu)}] $edge \
            [expr {$gap / double($dbu)}]]
    }

    # Keep standard cells out of the halo
    set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
    set x0 [expr {[$box($role) xMin] - $halo}]
    set y0 [expr {[$box($role) yMin] - $halo}]
    set x1 [expr {[$box($role) xMax] + $halo}]
    set y1 [expr {[$box($role) yMax] + $halo}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }
    judge [expr {$intruders == 0}] "$role halo of 20 um holds $intruders standard cells"
}

# Keep each macro out of the others' halos
set roles [array names box]
foreach first $roles {
    foreach second $roles {
        if {[string compare $first $second] >= 0} {
            continue
        }
        set a $box($first)
        set b $box($second)
        set apart_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set apart_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set apart [expr {max($apart_x, $apart_y) / double($dbu)}]
        judge [expr {$apart >= $::env(MACRO_HALO)}] [format "%s and %s %.2f um apart (halo %s um)" \
            $first $second $apart $::env(MACRO_HALO)]
    }
}

# Check the channel and the gap
if {[info exists box(llr_high)] && [info exists box(llr_low)]} {
    set channel [expr {([$box(llr_high) yMin] - [$box(llr_low) yMax]) / double($dbu)}]
    judge [near $channel 140 1] [format "LLR FIFO channel %.2f um (140 um)" $channel]
    judge [expr {[$box(llr_high) xMax] == [$box(llr_low) xMax]}] "LLR FIFO halves flush east"
}
if {[info exists box(point_state)] && [info exists box(hit_counts)]} {
    set gap [expr {([$box(hit_counts) xMin] - [$box(point_state) xMax]) / double($dbu)}]
    judge [near $gap 260 1] [format "south gap %.2f um (260 um)" $gap]
}

# Pin sides
proc pin_place {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_place $bterm] x y
    if {[string match sym_* $name]} {
        set ok [expr {$x <= [$die xMin] + $tolerance && [info exists box(point_state)] &&
                      $y > [$box(point_state) yMax] && $y < [$box(input_fifo) yMin]}]
    } elseif {[string match llr_* $name]} {
        set ok [expr {$x >= [$die xMax] - $tolerance && [info exists box(llr_low)] &&
                      $y > [$box(llr_low) yMax] && $y < [$box(llr_high) yMin]}]
    } else {
        set ok [expr {$y <= [$die yMin] + $tolerance && [info exists box(hit_counts)] &&
                      $x > [$box(point_state) xMax] && $x < [$box(hit_counts) xMin]}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
judge [expr {[llength $misplaced] == 0}] "pin sides: [llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
if {[info exists box(hit_counts)]} {
    lassign [pin_place [$block findBTerm core_clk]] x y
    set centre [expr {([$box(point_state) xMax] + [$box(hit_counts) xMin]) / 2.0}]
    judge [expr {abs($x - $centre) <= 2 * $tolerance}] \
        [format "core_clk %.2f um from the centre of the gap" [expr {abs($x - $centre) / double($dbu)}]]
}

# Trace the scan chains
# Each chain runs from scan_in through scan data pins to scan_out, past the buffers, delay
# cells and inverter pairs that repair put on the way; an odd count of inverters is a fault.
proc next_stage {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match $::env(SCAN_LOCKUP_CELL) $master])} {
            lappend found [list cell $inst $inverted]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
            lappend found {*}[next_stage [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv* $master]} {
            lappend found {*}[next_stage [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inverted]
        }
    }
    return $found
}
# Count the scan flops
# A spare flop stays out of the chains only when its scan data and enable pins are both
# held by tie cells.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [tied [$inst findITerm SCD]] && [tied [$inst findITerm SCE]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
puts "check: $spare_flops spare flops with tied scan pins stay out of the chains"
set lengths {}
set seen 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set end ""
    set inversions 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
            break
        }
        lassign [lindex $stages 0] kind object inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[$object findITerm SCD] ne "NULL"} {
            incr length
            set last [$object getName]
        }
        set net [[$object findITerm Q] getNet]
    }
    judge [expr {$end eq "scan_out\[$chain\]" && $inversions == 0}] \
        "chain $chain runs from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}] through $length flops, $inversions inverted links"
    set first_stage 0
    foreach pattern $::env(SCAN_FIRST_STAGES) {
        if {[string match $pattern $last]} {
            set first_stage 1
        }
    }
    judge [expr {!$first_stage}] "chain $chain ends on $last, no synchronizer first stage"
    lappend lengths $length
    incr seen $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {$longest - $shortest <= 1}] "chains balanced: $shortest to $longest flops"
judge [expr {$seen == $scan_flops}] "chains hold $seen of $scan_flops scan flops"

# Layers
set top_layer_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_layer_shapes
            }
        }
    }
}
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer eq "TopMetal2" || ($layer eq "TopMetal1" && [$bterm getSigType] ni {POWER GROUND})} {
                incr high_pins
            }
        }
    }
}
judge [expr {$top_layer_shapes == 0}] "nothing on TopMetal2 ($top_layer_shapes shapes)"
judge [expr {$high_pins == 0}] "signal pins on Metal5 or below ($high_pins above)"

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all floorplan and scan checks passed"
