# Scan enable tree

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fanout_limit 8
set leaf_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_CELL)]
set branch_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BRANCH_CELL)]

# Find the net that reaches the scan enable pins
# The port may already drive an input buffer, whose output then carries the load.
set root_net [[$block findBTerm scan_en] getNet]
set port_loads [$root_net getITerms]
if {[llength $port_loads] == 1} {
    set buffer [[lindex $port_loads 0] getInst]
    set root_net [[$buffer findITerm X] getNet]
}

set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set sink_count [llength $sinks]
if {$sink_count <= $fanout_limit} {
    error "scan_enable: only $sink_count loads on [$root_net getName]"
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split pins into groups of equal size by cutting the longer side
proc split_pins {pins count} {
    if {$count <= 1} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach pin $pins {
        lappend keyed [list [lindex [pin_location $pin] $axis] $pin]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
    concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_pins [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# Drive a group of pins from one buffer at their centre
proc drive_pins {pins master} {
    global block buffer_count tree_objects
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_location $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    incr buffer_count
    set inst [odb::dbInst_create $block $master scan_en_tree_$buffer_count]
    set net [odb::dbNet_create $block scan_en_tree_net_$buffer_count]
    lappend tree_objects $inst $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    return [$inst findITerm A]
}

# Build every branch to the same depth
# A branch at level L takes up to 8^L pins, so that every path from the port passes
# the same number of buffers.
proc build_branch {pins level} {
    global fanout_limit leaf_master branch_master
    if {$level == 1} {
        return [drive_pins $pins $leaf_master]
    }
    set span [expr {int(pow($fanout_limit, $level - 1))}]
    set groups [split_pins $pins [expr {([llength $pins] + $span - 1) / $span}]]
    set inputs {}
    foreach group $groups {
        lappend inputs [build_branch $group [expr {$level - 1}]]
    }
    drive_pins $inputs $branch_master
}

set buffer_count 0
set tree_objects {}
set depth 1
while {pow($fanout_limit, $depth) < $sink_count} {
    incr depth
}
set top [build_branch $sinks $depth]
$top connect $root_net

# Keep the tree from the repair steps
# They would otherwise restring it for the setup of paths that the constant scan_en
# never starts. The supplies are joined first, since a kept cell is left unconnected.
global_connect
foreach object $tree_objects {
    $object setDoNotTouch 1
}
puts "scan_enable: $sink_count pins under $buffer_count buffers, $depth levels"
