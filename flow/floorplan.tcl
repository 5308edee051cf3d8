# Demapper floorplan

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[ord::get_db] findMaster sg13g2_inv_1]
set site [$site getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the netlist's area
# Flops are counted at the area of their scan twins, which replace them in the next stage.
set twins [dict create {*}$::env(SCAN_TWINS)]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline
# The die is 1.4:1 and the core inside its margin holds cells and macros at the target
# utilization, so (aspect * h - 2 * margin) * (h - 2 * margin) = area gives the die height h.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set quad_b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set quad_c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
set margin_x [expr {round($margin / $site_width) * $site_width}]
set margin_y [expr {round($margin / $row_height) * $row_height}]
set sites [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width)}]
set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
puts "floorplan: derived core of $sites sites by $rows rows"

# Take the outline fixed at RTL freeze
if {$::env(CORE_SITES) ne "" && $::env(CORE_ROWS) ne ""} {
    set sites $::env(CORE_SITES)
    set rows $::env(CORE_ROWS)
    puts "floorplan: fixed core of $sites sites by $rows rows"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros
# Each is picked by its master and the wrapper instance around it.
proc find_macro {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $path"
    }
    return [lindex $found 0]
}

set wide RM_IHPSG13_2P_256x32_c2_bm_bist
set narrow RM_IHPSG13_2P_256x16_c2_bm_bist
set input_fifo [find_macro $wide $::env(MACRO_INPUT_FIFO)]
set llr_high [find_macro $wide $::env(MACRO_LLR_HIGH)]
set llr_low [find_macro $wide $::env(MACRO_LLR_LOW)]
set point_state [find_macro $wide $::env(MACRO_POINT_STATE)]
set hit_counts [find_macro $narrow $::env(MACRO_HIT_COUNTS)]

# Place the macros on the core edges
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set wide_width [expr {[[$llr_high getMaster] getWidth] / double($dbu)}]
set narrow_width [expr {[[$hit_counts getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$llr_high getMaster] getHeight] / double($dbu)}]
set channel $::env(LLR_CHANNEL)
set gap $::env(SOUTH_GAP)

proc snap {value} {
    expr {round($value * 100.0) / 100.0}
}

set north_y [snap [expr {$core_y1 - $macro_height}]]
set east_x [snap [expr {$core_x1 - $::env(LLR_EAST_GAP) - $wide_width}]]
set low_y [snap [expr {$north_y - $channel - $macro_height}]]
set hits_x [snap [expr {$core_x0 + $wide_width + $gap}]]
place_macro -macro_name [$input_fifo getName] -location [list $core_x0 $north_y] -orientation R0 -exact
place_macro -macro_name [$llr_high getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [$llr_low getName] -location [list $east_x $low_y] -orientation MX -exact
place_macro -macro_name [$point_state getName] -location [list $core_x0 $core_y0] -orientation MX -exact
place_macro -macro_name [$hit_counts getName] -location [list $hits_x $core_y0] -orientation MX -exact

# Keep cells out of the halos
set halo $::env(MACRO_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [list $input_fifo $llr_high $llr_low $point_state $hit_counts] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the pins as released
# The top level and both neighbours hold the pins of release 1.0, so every signal pin
# takes the layer and shape that its abstract gave it. Symbols enter on the west between
# the two west macros, LLRs leave on the east through the LLR FIFO channel, and every other
# port, core_clk in the middle, sits in the south gap.
set positions {}
set handle [open $::env(PIN_TABLE)]
foreach line [split [read $handle] \n] {
    if {[regexp {^shape (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1] && $name ni {VDD VSS}} {
        if {[dict exists $positions $name]} {
            error "floorplan: $::env(PIN_TABLE) gives $name more than one shape"
        }
        dict set positions $name [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
}
close $handle
set placed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $positions $name]} {
        error "floorplan: $::env(PIN_TABLE) gives no position for $name"
    }
    lassign [dict get $positions $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict unset positions $name
    incr placed
}
if {[dict size $positions]} {
    error "floorplan: $::env(PIN_TABLE) names ports that the netlist lacks: [dict keys $positions]"
}
puts "floorplan: $placed pins placed from $::env(PIN_TABLE)"

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
