# Trial power estimate

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Load the wires
# A routed layout is read with its SPEF; a placed one with the placement estimate.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power: parasitics from $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "power: parasitics estimated from placement"
}

# Annotate the workload's activity
# The file gives toggles per second and duty per pin, as "::so::activity(instance.pin)". Every
# pin of this layout found there takes its figures; pins of cells that this layout added
# (tree, repair and hold buffers) are propagated from their drivers.
if {![file readable $::env(POWER_ACTIVITY)]} {
    error "power: no activity file $::env(POWER_ACTIVITY)"
}
set handle [open $::env(POWER_ACTIVITY)]
set annotated 0
set unmatched 0
while {[gets $handle line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        continue
    }
    set activity([string map {\\ {}} $name]) [list $density $duty]
}
close $handle
if {![array size activity]} {
    error "power: no activity line read from $::env(POWER_ACTIVITY)"
}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        sta::set_power_pin_activity $pin {*}$activity($name)
        incr annotated
    } else {
        incr unmatched
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
    }
}
puts "power: $annotated pins annotated, $unmatched propagated"

# Report by group
report_power -digits 5 > $::env(POWER_REPORT)
set handle [open $::env(POWER_REPORT)]
set text [read $handle]
close $handle
puts $text
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "power: no $group line in the report"
    }
    puts [format "power: %-13s %7.3f mW" $group [expr {$total * 1e3}]]
}
