# Demapper hand-off views

set corner $::env(HANDOFF_CORNER)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
puts "handoff: $corner corner views into $handoff"

# Load one corner alone
# With several corners in one session the fast view gets the slow clock-to-output.
if {$corner eq "slow"} {
    set libraries $::env(LIB_FILES)
    set library_name sdm_slow_1p08V_125C
} else {
    set libraries $::env(FAST_LIB_FILES)
    set library_name sdm_fast_1p32V_m40C
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $results/final.odb

# Read the constraints without port drivers
# The model would otherwise count the driving cell into every arc, which the top level
# adds again with its own drivers.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set view_sdc $handoff/sdm_views.sdc
set handle [open $view_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $results/final_$corner.spef

# Write the timing model
write_timing_model -library_name $library_name -cell_name sdm $handoff/$library_name.lib
file copy -force $results/final_$corner.spef $handoff/sdm_$corner.spef
puts "handoff: wrote $library_name.lib and sdm_$corner.spef"

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/sdm.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $handoff/sdm.v
    write_sdc $handoff/sdm.sdc
    puts "handoff: wrote sdm.lef, sdm.v and sdm.sdc"
}
