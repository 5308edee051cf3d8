# Scan enable fault

read_db $::env(SCAN_ENABLE_DB)
set block [ord::get_db_block]

# Cut the first scan-enable pin off its net
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        break
    }
}
set net [$iterm getNet]
puts "scan-enable-fault: cutting [$inst getName]/SCE off [$net getName]"

# Release the kept tree net first
set kept [$net isDoNotTouch]
$net setDoNotTouch 0
$iterm disconnect
write_db $::env(SCAN_ENABLE_FAULT_DB)

# Mend the cut for the next copy
$iterm connect $net
$net setDoNotTouch $kept

# Add two spare flops
# Both have their clock on core_clk and their data pins tied low. The first has its scan
# enable tied low as well and must be counted as a spare, while the second has it on
# scan_mode and must still fail as unreached.
set database [ord::get_db]
set tie [odb::dbInst_create $block [$database findMaster sg13g2_tielo] spare_fault_tie]
set low [odb::dbNet_create $block spare_fault_low]
[$tie findITerm L_LO] connect $low
set clock [$block findNet core_clk]
$clock setDoNotTouch 0
foreach {name enable} [list spare_fault_tied $low spare_fault_loose [$block findNet scan_mode]] {
    set flop [odb::dbInst_create $block [$database findMaster sg13g2_sdfrbpq_1] $name]
    [$flop findITerm D] connect $low
    [$flop findITerm SCD] connect $low
    [$flop findITerm SCE] connect $enable
    [$flop findITerm CLK] connect $clock
    puts "scan-enable-fault: adding $name with its scan enable on [$enable getName]"
}
write_db $::env(SCAN_ENABLE_SPARE_DB)
