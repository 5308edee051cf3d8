# Scan flop swap

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_TWINS)]

# Find the shift enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan: port scan_en has no net"
}

# Swap every flop for its scan twin
# The twin has more pins, so the flop is rebuilt under its own name with the same nets on
# D, Q, CLK and RESET_B; SCE goes to scan_en and SCD waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
}

# Refuse a flop without a twin
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *sdf* [$master getName]] && ![string match *gcp* [$master getName]]} {
        error "scan: [$inst getName] is a [$master getName], which has no scan twin"
    }
}
puts "scan: swapped $swapped flops"

write_db $::env(RESULTS_DIR)/2_2_scan.odb
write_def $::env(RESULTS_DIR)/2_2_scan.def
