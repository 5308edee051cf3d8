# Floorplan figures

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
proc um {value} {
    expr {$value / $::dbu}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "figures: die %.2f x %.2f um (%.0f um2, %.3f:1), core %.2f x %.2f um (%.0f um2)" \
    [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] [expr {[$die dx] / double([$die dy])}] \
    [um [$core dx]] [um [$core dy]] [expr {[um [$core dx]] * [um [$core dy]]}]]

# Macros and cells
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + $area}]
        puts [format "figures: macro %s %s at (%.2f, %.2f) to (%.2f, %.2f) %s" [$inst getName] [$master getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
    } elseif {![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Rows left for standard cells
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "figures: %d cells of %.0f um2, macros %.0f um2, utilization %.2f%% of the core" $cells $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts [format "figures: rows %.0f um2, filled to %.3f by the cells" $row_area [expr {$cell_area / $row_area}]]

# Supply straps
foreach net {VDD VSS} {
    set counts {}
    set net_object [$block findNet $net]
    if {$net_object eq "NULL"} {
        continue
    }
    foreach swire [$net_object getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer in {Metal5 TopMetal1} && max([$wire getDX], [$wire getDY]) > 100 * $dbu} {
                dict incr counts $layer
            }
        }
    }
    puts "figures: $net straps longer than 100 um: $counts"
}

# Pins by edge
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    dict lappend edges $edge [expr {$edge in {west east} ? [um [$box yMin]] : [um [$box xMin]]}]
}
dict for {edge positions} $edges {
    set positions [lsort -real $positions]
    puts [format "figures: %d pins on the %s edge, from %.2f to %.2f um" [llength $positions] $edge \
        [lindex $positions 0] [lindex $positions end]]
}
