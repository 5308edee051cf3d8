# Paths of the metal-only change

set corner $::env(ECO_PATHS_CORNER)
set mode $::env(ECO_PATHS_MODE)
set report $::env(ECO_PATHS_REPORT)
puts "eco-paths: $::env(ECO_PATHS_DB) at the $corner corner in the $mode mode"

# Read one corner and one mode
foreach lib $::env(ECO_PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
read_spef $::env(ECO_PATHS_SPEF)
set block [ord::get_db_block]

# Find the spares in use
# A spare is in use when an input other than the flop's clock has left its tie cell.
set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"
                && ![string match spare_* [$net getName]]} {
            lappend used $inst
            break
        }
    }
}
if {![llength $used]} {
    puts "eco-paths: FAIL, no spare cell is in use"
    exit 1
}

# Time each spare's output
# The worst setup and hold slack through the output pin, and the worst slew on any pin
# of the net that it drives, against the transition limit.
set limit $::env(ECO_PATHS_SLEW_LIMIT)
set failures 0
set worst_setup ""
set worst_hold ""
set worst_slew 0
set handle [open $report w]
puts $handle "# Paths through the spare cells in use, $corner corner, $mode mode, from scripts/eco_paths.tcl"
puts $handle [format "%-28s %-24s %7s %8s %8s  %s" cell net slew setup hold "setup endpoint"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
    set name [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        puts "eco-paths: FAIL, $name is in use and drives nothing"
        incr failures
        continue
    }
    set net [$output getNet]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set slew 0
    foreach load [$net getITerms] {
        set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set slew [expr {max($slew, [get_property $load_pin slew_max])}]
    }
    set setup_paths [find_timing_paths -through $pin -path_delay max]
    set hold_paths [find_timing_paths -through $pin -path_delay min]
    if {![llength $setup_paths] || ![llength $hold_paths]} {
        puts "eco-paths: FAIL, no timed path runs through $name"
        incr failures
        continue
    }
    set setup [get_property [lindex $setup_paths 0] slack]
    set hold [get_property [lindex $hold_paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $setup_paths 0] endpoint]]
    puts $handle [format "%-28s %-24s %7.3f %8.3f %8.3f  %s" $name [$net getName] $slew $setup $hold $endpoint]
    if {$setup < 0 || $hold < 0 || $slew > $limit} {
        puts [format "eco-paths: FAIL, %s: setup %.3f, hold %.3f, slew %.3f ns" $name $setup $hold $slew]
        incr failures
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
        set worst_setup_cell $name
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
        set worst_hold_cell $name
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_cell $name
    }
}
set summary [format "eco-paths: %d spares in use; worst setup %.3f ns (%s), hold %.3f ns (%s), slew %.3f ns (%s), limit %.2f" \
    [llength $used] $worst_setup $worst_setup_cell $worst_hold $worst_hold_cell $worst_slew $worst_slew_cell $limit]
puts $handle $summary
close $handle
puts $summary
if {$failures} {
    puts "eco-paths: FAIL, $failures spares miss timing or the transition limit"
    exit 1
}
puts "eco-paths: PASS"
