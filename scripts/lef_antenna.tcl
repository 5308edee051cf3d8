# Abstract antenna figures and obstructions

set handoff $::env(HANDOFF_DIR)
set raw_lef $handoff/work/sdm_abstract.lef
set out_lef $handoff/sdm.lef
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set strap_layer TopMetal1
set supply_uses {VDD POWER VSS GROUND}

read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set failed 0
proc fail {message} {
    puts "lef: FAIL $message"
    incr ::failed
}

# Geometry on database units
proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

proc clip {box area} {
    lassign $box x0 y0 x1 y1
    lassign $area a0 b0 a1 b1
    list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]
}

proc overlap {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    expr {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1}
}

proc contains {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Cut the area into the cells of a grid through every box edge inside it
proc grid_cells {area boxes} {
    lassign $area x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $boxes {
        lassign [clip $box $area] a0 b0 a1 b1
        lappend xs $a0 $a1
        lappend ys $b0 $b1
    }
    set xs [lmap x [lsort -integer -unique $xs] { if {$x < $x0 || $x > $x1} continue; set x }]
    set ys [lmap y [lsort -integer -unique $ys] { if {$y < $y0 || $y > $y1} continue; set y }]
    list $xs $ys
}

# Rectangles that cover the area apart from the holes
# Free runs of each grid row are merged with equal runs of the row below.
proc subtract {area holes} {
    lassign [grid_cells $area $holes] xs ys
    set open {}
    set boxes {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set y [expr {($bottom + $top) / 2.0}]
        set runs {}
        set start ""
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            if {[contains $holes [expr {($left + $right) / 2.0}] $y]} {
                if {$start ne ""} {
                    lappend runs [list $start $left]
                    set start ""
                }
            } elseif {$start eq ""} {
                set start $left
            }
        }
        if {$start ne ""} {
            lappend runs [list $start [lindex $xs end]]
        }
        set next {}
        foreach run $runs {
            dict set next $run [expr {[dict exists $open $run] ? [dict get $open $run] : $bottom}]
        }
        dict for {run from} $open {
            if {![dict exists $next $run]} {
                lappend boxes [list [lindex $run 0] $from [lindex $run 1] $bottom]
            }
        }
        set open $next
    }
    dict for {run from} $open {
        lappend boxes [list [lindex $run 0] $from [lindex $run 1] [lindex $ys end]]
    }
    return $boxes
}

# Grid cells of the area that neither the cover nor the holes reach
proc uncovered {area cover holes} {
    lassign [grid_cells $area [concat $cover $holes]] xs ys
    set gaps {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set x [expr {($left + $right) / 2.0}]
            set y [expr {($bottom + $top) / 2.0}]
            if {![contains $cover $x $y] && ![contains $holes $x $y]} {
                lappend gaps [list $left $bottom $right $top]
            }
        }
    }
    return $gaps
}

# Pin keep-outs
# Each pin is opened by its layer's minimum spacing, so that the top-level router can reach
# it and keeps clear of the block's own wires beside it.
proc windows {shapes layer} {
    set spacing [[$::tech findLayer $layer] getSpacing]
    set found {}
    foreach shape $shapes {
        lassign $shape pin_layer box
        if {$pin_layer eq $layer} {
            lappend found [clip [grow $box $spacing] $::die_box]
        }
    }
    return $found
}

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# Read the cells' antenna figures
# A pin that lists several layers counts with its largest figure.
foreach path [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN { set pin [lindex $words 1] }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set key [list $macro $pin [lindex $words 0]]
                set value [lindex $words 1]
                if {![info exists cell_antenna($key)] || $value > $cell_antenna($key)} {
                    set cell_antenna($key) $value
                }
            }
        }
    }
    close $handle
}

# Sum the figures of each port's net
# An input carries the gate area of every cell input on its net, an output the diffusion
# area of its one driver. An antenna diode on either adds its diffusion area.
set figures {}
set ports {}
set pin_shapes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [list [$bterm getIoType] [$bterm getSigType]]
    if {[dict exists $supply_uses $name]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes $name [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {![dict exists $pin_shapes $name]} {
        fail "port $name has no pin shapes"
        dict set pin_shapes $name {}
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "port $name has no net"
        continue
    }
    set gate 0.0
    set diodes 0.0
    set drivers {}
    foreach iterm [$net getITerms] {
        set cell [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        switch [$iterm getIoType] {
            INPUT {
                if {[info exists cell_antenna([list {*}$cell ANTENNAGATEAREA])]} {
                    set gate [expr {$gate + $cell_antenna([list {*}$cell ANTENNAGATEAREA])}]
                } elseif {[info exists cell_antenna([list {*}$cell ANTENNADIFFAREA])]} {
                    set diodes [expr {$diodes + $cell_antenna([list {*}$cell ANTENNADIFFAREA])}]
                } else {
                    fail "[join $cell /] on $name has no antenna area in the cell LEFs"
                }
            }
            OUTPUT {
                lappend drivers $cell
            }
        }
    }
    switch [$bterm getIoType] {
        INPUT {
            if {$gate <= 0.0} {
                fail "input $name reaches no cell input"
            }
            set pin_figures [list ANTENNAGATEAREA $gate]
            if {$diodes > 0.0} {
                lappend pin_figures ANTENNADIFFAREA $diodes
            }
            dict set figures $name $pin_figures
        }
        OUTPUT {
            if {[llength $drivers] != 1} {
                fail "output $name has [llength $drivers] drivers"
            } elseif {![info exists cell_antenna([list {*}[lindex $drivers 0] ANTENNADIFFAREA])]} {
                fail "[join [lindex $drivers 0] /] driving $name has no diffusion area in the cell LEFs"
            } else {
                set diffusion [expr {$cell_antenna([list {*}[lindex $drivers 0] ANTENNADIFFAREA]) + $diodes}]
                dict set figures $name [list ANTENNADIFFAREA $diffusion]
            }
        }
        default {
            fail "port $name is [$bterm getIoType], which the block does not use"
        }
    }
}

# Collect the supply straps
# The straps are taken from the routed supply nets and not from their ports, because the top
# level connects to the wires themselves.
set strap_shapes {}
foreach name [dict keys $supply_uses] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "supply $name has no net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
                dict lappend strap_shapes $name [list $strap_layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    if {![dict exists $strap_shapes $name]} {
        fail "supply $name has no straps on $strap_layer"
        dict set strap_shapes $name {}
    }
}

# Obstructions
# Metal1 to Metal5 are closed over the die apart from the signal pins. TopMetal1 is closed
# apart from the supply straps, and TopMetal2 is left to the chip.
proc obstructions {} {
    set all_pins [concat {*}[dict values $::pin_shapes]]
    set all_straps [concat {*}[dict values $::strap_shapes]]
    set text "  OBS\n"
    foreach layer $::blocked_layers {
        append text "    LAYER $layer ;\n"
        foreach box [subtract $::die_box [windows $all_pins $layer]] {
            append text "      RECT [join [lmap value $box { microns $value }]] ;\n"
        }
    }
    append text "    LAYER $::strap_layer ;\n"
    foreach box [subtract $::die_box [windows $all_straps $::strap_layer]] {
        append text "      RECT [join [lmap value $box { microns $value }]] ;\n"
    }
    append text "  END\n"
}

# Write the abstract with the figures
# The abstract's own figures are compared and dropped, and the cells' go in before the pin's
# first port.
proc write_abstract {raw_path out_path} {
    set handle [open $raw_path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set text "# Abstract of sdm from scripts/lef_antenna.tcl (make handoff): antenna figures from the cell LEFs, obstructions opened at the pins\n"
    set pin ""
    set in_obs 0
    set agreed 0
    set given 0
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$in_obs} {
            if {$keyword eq "END"} {
                set in_obs 0
            }
            continue
        }
        switch -- $keyword {
            PIN {
                set pin [lindex $words 1]
                set placed 0
            }
            ANTENNAMODEL {
                continue
            }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                incr given
                if {[dict exists $::figures $pin] && [dict exists [dict get $::figures $pin] $keyword] &&
                        abs([lindex $words 1] - [dict get $::figures $pin $keyword]) < 1e-4} {
                    incr agreed
                } else {
                    puts "lef: the abstract gave $pin $keyword [lindex $words 1], which the cells do not"
                }
                continue
            }
            PORT {
                if {[dict exists $::figures $pin] && !$placed} {
                    set layer [lindex [dict get $::pin_shapes $pin] 0 0]
                    foreach {kind value} [dict get $::figures $pin] {
                        if {$kind eq "ANTENNAGATEAREA"} {
                            append text "    ANTENNAMODEL OXIDE1 ;\n"
                        }
                        append text "    $kind [format %.6f $value] LAYER $layer ;\n"
                    }
                    set placed 1
                }
            }
            OBS {
                set in_obs 1
                continue
            }
            END {
                if {[lindex $words 1] eq "sdm"} {
                    append text [obstructions]
                }
            }
        }
        append text $line\n
    }
    set handle [open $out_path w]
    puts -nonewline $handle $text
    close $handle
    puts "lef: wrote $out_path, [dict size $::figures] signal pins, $agreed of $given figures that the abstract gave agree with the cells"
}

# Read an abstract back
proc read_abstract {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set macros {}
    set pins {}
    set repeated {}
    set obs {}
    set size {}
    set origin {}
    set pin ""
    set in_obs 0
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            MACRO {
                lappend macros [lindex $words 1]
            }
            ORIGIN {
                set origin [lmap value [lrange $words 1 2] { expr {round($value * $::dbu)} }]
            }
            SIZE {
                set size [lmap value [lrange $words 1 end] { if {$value eq "BY"} continue; expr {round($value * $::dbu)} }]
            }
            PIN {
                set pin [lindex $words 1]
                if {[dict exists $pins $pin]} {
                    dict incr repeated $pin
                } else {
                    dict set pins $pin {direction {} use {} figures {} shapes {}}
                }
            }
            DIRECTION - USE {
                dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
            }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                dict with pins $pin {
                    lappend figures [lindex $words 0] [lindex $words 1]
                }
            }
            OBS {
                set in_obs 1
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                set box [lmap value [lrange $words 1 4] { expr {round($value * $::dbu)} }]
                if {$in_obs} {
                    lappend obs [list $layer $box]
                } else {
                    dict with pins $pin {
                        lappend shapes [list $layer $box]
                    }
                }
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                } elseif {$in_obs && [llength $words] == 1} {
                    set in_obs 0
                }
            }
        }
    }
    list $macros $size $origin $pins $repeated $obs
}

# Report the shapes that the abstract lacks or adds against the database
proc compare_shapes {name found expected kind} {
    set balance {}
    foreach shape $expected {
        dict incr balance $shape
    }
    foreach shape $found {
        dict incr balance $shape -1
    }
    set missing {}
    set extra {}
    dict for {shape count} $balance {
        if {$count > 0} {
            lappend missing $shape
        } elseif {$count < 0} {
            lappend extra $shape
        }
    }
    foreach shape [lrange $missing 0 2] {
        fail "$name lacks its $kind [lindex $shape 0] [join [lmap value [lindex $shape 1] { microns $value }]]"
    }
    foreach shape [lrange $extra 0 2] {
        fail "$name has [lindex $shape 0] [join [lmap value [lindex $shape 1] { microns $value }]], which is no $kind of the database"
    }
    set more [expr {max([llength $missing] - 3, 0) + max([llength $extra] - 3, 0)}]
    if {$more} {
        fail "$name differs from the database at $more more shapes"
    }
}

# Check an abstract against the database
proc check_abstract {path} {
    lassign [read_abstract $path] macros size origin pins repeated obs
    lassign $::die_box x0 y0 x1 y1
    if {$macros ne [list [$::block getName]]} {
        fail "the abstract holds the macros {$macros}, not [$::block getName] alone"
    }
    if {$size ne [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]} {
        fail "size [join [lmap value $size { microns $value }] { by }] is not the die's"
    }
    if {$origin ne "" && $origin ne [list $x0 $y0]} {
        fail "origin [join [lmap value $origin { microns $value }]] is not the die's corner"
    }

    # Pins, shapes and figures
    dict for {name count} $repeated {
        fail "pin $name is given [expr {$count + 1}] times"
    }
    set edges {}
    set shape_count 0
    dict for {name port} $::ports {
        lassign $port direction use
        set expected_shapes [dict get [expr {[dict exists $::supply_uses $name] ? $::strap_shapes : $::pin_shapes}] $name]
        incr shape_count [llength $expected_shapes]
        if {![dict exists $pins $name]} {
            fail "pin $name is missing"
            continue
        }
        set pin [dict get $pins $name]
        if {[dict get $pin direction] ne $direction} {
            fail "pin $name is [dict get $pin direction], the port $direction"
        }
        if {[dict get $pin use] ne $use} {
            fail "pin $name has USE [dict get $pin use], the port $use"
        }
        if {[dict exists $::supply_uses $name]} {
            compare_shapes $name [dict get $pin shapes] $expected_shapes strap
            continue
        }
        compare_shapes $name [dict get $pin shapes] $expected_shapes "pin shape"
        if {[dict exists $::figures $name]} {
            set expected [dict get $::figures $name]
            set written [dict get $pin figures]
            set same [expr {[llength $written] == [llength $expected]}]
            foreach {kind value} $expected {written_kind written_value} $written {
                if {$kind ne $written_kind || $written_value eq "" || abs($written_value - $value) > 1e-5} {
                    set same 0
                }
            }
            if {!$same} {
                fail "pin $name gives {$written}, the cells {$expected}"
            }
        }
        foreach shape [dict get $pin shapes] {
            lassign $shape layer box
            lassign $box a0 b0 a1 b1
            if {$layer ni $::blocked_layers} {
                fail "signal pin $name is on $layer"
            }
            set edge [expr {$a0 == $x0 ? "west" : $a1 == $x1 ? "east" : $b0 == $y0 ? "south" : $b1 == $y1 ? "north" : ""}]
            if {$edge eq ""} {
                fail "pin $name does not reach the die's edge"
            } else {
                dict incr edges "$edge $layer"
            }
        }
    }
    dict for {name pin} $pins {
        if {![dict exists $::ports $name]} {
            fail "pin $name is no port of the block"
        }
    }
    puts "lef: [dict size $::ports] ports and $shape_count shapes of the database compared with [dict size $pins] pins"
    dict for {place count} $edges {
        puts "lef: [lindex $place 0] edge, [lindex $place 1]: $count pins"
    }

    # Layers
    set all_pins [concat {*}[lmap {name pin} $pins { if {[dict exists $::supply_uses $name]} continue; dict get $pin shapes }]]
    set all_straps [concat {*}[lmap {name pin} $pins { if {![dict exists $::supply_uses $name]} continue; dict get $pin shapes }]]
    foreach shape $obs {
        if {[lindex $shape 0] ni [concat $::blocked_layers $::strap_layer]} {
            fail "obstruction on [lindex $shape 0]"
        }
    }
    foreach layer [concat $::blocked_layers $::strap_layer] {
        set open [windows [expr {$layer eq $::strap_layer ? $all_straps : $all_pins}] $layer]
        set cover [lmap shape $obs { if {[lindex $shape 0] ne $layer} continue; lindex $shape 1 }]
        set gaps [uncovered $::die_box $cover $open]
        if {[llength $gaps]} {
            fail "$layer is open outside the pins at [llength $gaps] places, the first at [join [lmap value [lindex $gaps 0] { microns $value }]]"
        }
        set blocked 0
        foreach window $open {
            foreach box $cover {
                if {[overlap $window $box]} {
                    incr blocked
                    break
                }
            }
        }
        if {$blocked} {
            fail "$layer obstructions reach into $blocked of [llength $open] pin windows"
        }
        puts "lef: $layer closed apart from [llength $open] pin windows, [llength $cover] rectangles"
    }
    foreach {name use} $::supply_uses {
        if {[dict exists $pins $name]} {
            puts "lef: $name, USE $use, [llength [dict get $pins $name shapes]] pin shapes for the database's [llength [dict get $::strap_shapes $name]] straps on $::strap_layer"
        }
    }
}

# Write the abstract unless another file is to be checked
if {[info exists ::env(LEF_CHECK)] && $::env(LEF_CHECK) ne ""} {
    set checked $::env(LEF_CHECK)
} else {
    write_abstract $raw_lef $out_lef
    set checked $out_lef
}
puts "lef: checking $checked"
check_abstract $checked

if {$failed} {
    puts "lef: FAIL with $failed faults in $checked"
    exit 1
}
puts "lef: PASS, every port a pin as in the database, antenna figures on every signal pin, Metal1 to Metal5 closed apart from the pins, supplies on $strap_layer, nothing above it"
exit 0
