# Spare cells

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_core [$spare_block getCoreArea]
set spare_row_height [[lindex [$spare_block getRows] 0] getSite]
set spare_row_height [$spare_row_height getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_pitch [expr {round($::env(SPARE_PITCH) * $spare_dbu)}]
set spare_halo [expr {round($::env(MACRO_HALO) * $spare_dbu)}]
set spare_db [ord::get_db]

# Size one group
# Its flop and tie cells take one row and its gates the row above, so that each group
# stays within a few sites of its grid point after legalization.
set spare_width 0
foreach name $::env(SPARE_GROUP) {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spare: no cell $name"
    }
    incr spare_width [$master getWidth]
}
set spare_extent_x [expr {$spare_width / 2 + 8 * $spare_site_width}]
set spare_extent_y [expr {2 * $spare_row_height}]

# Collect the macro keep-outs
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
            [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    }
}

proc spare_blocked {x0 y0 x1 y1} {
    foreach box $::spare_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# Pick the grid points
# The grid starts half a pitch inside the core, and a point whose group would touch a
# macro or its halo is left out.
set spare_sites {}
set columns [expr {([$spare_core xMax] - [$spare_core xMin]) / $spare_pitch}]
set rows [expr {([$spare_core yMax] - [$spare_core yMin]) / $spare_pitch}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$spare_core xMin] + $spare_pitch / 2 + $column * $spare_pitch}]
        set y [expr {[$spare_core yMin] + $spare_pitch / 2 + $row * $spare_pitch}]
        set y [expr {[$spare_core yMin] + (($y - [$spare_core yMin]) / $spare_row_height) * $spare_row_height}]
        set x [expr {[$spare_core xMin] + (($x - [$spare_core xMin]) / $spare_site_width) * $spare_site_width}]
        if {[spare_blocked [expr {$x - $spare_extent_x}] $y [expr {$x + $spare_extent_x}] [expr {$y + $spare_extent_y}]]} {
            continue
        }
        lappend spare_sites [list [format c%02d_r%02d $column $row] $x $y]
    }
}

# Tie one input
# Each tie cell drives at most SPARE_TIE_FANOUT inputs, the library's fanout limit.
proc spare_tie {prefix level iterm x y} {
    set key $level
    if {![dict exists $::spare_ties $key] || [dict get $::spare_ties $key count] >= $::env(SPARE_TIE_FANOUT)} {
        set index [dict size [dict filter $::spare_tie_cells key ${prefix}_tie${level}_*]]
        set cell_name [format %s_tie%s_%d $prefix $level $index]
        set master [$::spare_db findMaster [expr {$level eq "hi" ? $::env(SPARE_TIE_HIGH) : $::env(SPARE_TIE_LOW)}]]
        set inst [odb::dbInst_create $::spare_block $master $cell_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::spare_block [format %s_%s_%d $prefix $level $index]]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $net
            }
        }
        dict set ::spare_tie_cells $cell_name $net
        dict set ::spare_ties $key [dict create net $net count 0]
    }
    $iterm connect [dict get $::spare_ties $key net]
    dict set ::spare_ties $key count [expr {[dict get $::spare_ties $key count] + 1}]
}

# Build the groups
# Inputs are tied low, the flop's reset high, and outputs stay open. The flop's clock pin
# joins core_clk before the tree is built, so that it is balanced with the other sinks;
# its scan pins are tied, which keeps it out of the chains.
set spare_clock [[$spare_block findBTerm core_clk] getNet]
set spare_count 0
set spare_area 0
foreach site $spare_sites {
    lassign $site tag x0 y0
    set prefix spare_$tag
    set ::spare_ties [dict create]
    set ::spare_tie_cells [dict create]
    set x_logic [expr {$x0 - $spare_width / 4}]
    set x_flop $x_logic
    set kinds {}
    set held {}
    foreach name $::env(SPARE_GROUP) {
        set master [$spare_db findMaster $name]
        regsub {^sg13g2_} $name {} kind
        regsub {_[0-9]+$} $kind {} kind
        set index [llength [lsearch -all $kinds $kind]]
        lappend kinds $kind
        set inst [odb::dbInst_create $spare_block $master ${prefix}_${kind}_$index]
        set sequential [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$sequential} {
            set x $x_flop
            set y $y0
            set x_flop [expr {$x_flop + [$master getWidth]}]
        } else {
            set x $x_logic
            set y [expr {$y0 + $spare_row_height}]
            set x_logic [expr {$x_logic + [$master getWidth]}]
            lappend held $inst
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                continue
            }
            set pin [$mterm getName]
            if {$pin eq "CLK"} {
                $iterm connect $spare_clock
            } elseif {$pin eq "RESET_B"} {
                spare_tie $prefix hi $iterm $x_flop $y0
            } else {
                spare_tie $prefix lo $iterm [expr {$sequential ? $x_flop : $x_logic}] $y
            }
        }
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
    foreach cell_name [dict keys $::spare_tie_cells] {
        set inst [$spare_block findInst $cell_name]
        set master [$inst getMaster]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        lappend held $inst
    }

    # Hold the gates, the tie cells and their nets
    # Repair would otherwise remove or resize them, since nothing reads their outputs. The
    # flop stays free, because the tree builder must move its clock pin.
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    dict for {cell_name net} $::spare_tie_cells {
        $net setDoNotTouch 1
    }
}
global_connect
puts [format "spare: %d groups of %d cells on a %.0f um grid, %d cells with their tie cells, %.1f um2" \
    [llength $spare_sites] [llength $::env(SPARE_GROUP)] $::env(SPARE_PITCH) $spare_count \
    [expr {$spare_area / double($spare_dbu * $spare_dbu)}]]
