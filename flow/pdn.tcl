# Power grid

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_2_scan.odb

# Connect the supply pins
# The SRAMs' periphery and array supplies both belong to VDD in this block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The Metal5 straps run along the middle of a row, because a strap over a rail blocks the
# rail's via stack to TopMetal1 and pdngen cannot repair a channel with a parallel layer.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDefUnits])}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
    -offset [expr {5.5 * $row_height - $::env(PDN_M5_WIDTH) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
    -offset [expr {$::env(PDN_TM1_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x(32|16)_c2_bm_bist} -voltage_domains CORE \
    -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_M5_WIDTH) -pitch $::env(PDN_SRAM_M5_PITCH) \
    -offset [expr {$::env(PDN_SRAM_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "pdn: grid built and connected"

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
