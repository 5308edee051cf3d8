# Scan enable fault

read_db $::env(SCAN_ENABLE_DB)

# Cut the first scan-enable pin off its net
foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        break
    }
}
set net [$iterm getNet]
puts "scan-enable-fault: cutting [$inst getName]/SCE off [$net getName]"

# Release the kept tree net first
$net setDoNotTouch 0
$iterm disconnect
write_db $::env(SCAN_ENABLE_FAULT_DB)
