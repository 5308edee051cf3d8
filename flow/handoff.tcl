# Demapper hand-off views

set corner $::env(HANDOFF_CORNER)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
file mkdir $work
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
set view_sdc $work/sdm_views.sdc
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

# Write the timing model and parasitics
write_timing_model -library_name $library_name -cell_name sdm $handoff/$library_name.lib
file copy -force $results/final_$corner.spef $handoff/sdm_$corner.spef
puts "handoff: wrote $library_name.lib and sdm_$corner.spef"

if {$corner ne "slow"} {
    exit 0
}

# Write the abstract
# scripts/lef_antenna.tcl adds the antenna figures and opens the obstructions at the pins.
write_abstract_lef -bloat_occupied_layers $work/sdm_abstract.lef

# Write the netlists
# Fill cells hold no devices and are left out of both. The kit has no tap cells, and tie
# cells and any antenna diodes stay in.
set fill $::env(FILL_CELLS)
write_verilog -remove_cells $fill $handoff/sdm.v
write_verilog -include_pwr_gnd -remove_cells $fill $handoff/sdm_lvs.v
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill} {
        incr cells
    }
}
puts "handoff: wrote sdm.v and sdm_lvs.v with $cells cells, fill left out"

# Write the constraints of both modes
# The written files name the reference registers that the port budgets count from, so
# they no longer need the helper that the sources call. Reading a named mode drops the
# views' constraints above, which are no longer needed.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
    write_sdc -mode $mode $handoff/sdm_$mode.sdc
}
puts "handoff: wrote sdm_func.sdc and sdm_shift.sdc"
