# Boundary timing of the models against the routed block

set corner $::env(BOUNDARY_CORNER)
set side $::env(BOUNDARY_SIDE)
set handoff $::env(HANDOFF_DIR)
set work $handoff/work
set tolerance_ps 10.0
file mkdir $work

if {$corner eq "slow"} {
    set libraries $::env(LIB_FILES)
    set model $handoff/sdm_slow_1p08V_125C.lib
} else {
    set libraries $::env(FAST_LIB_FILES)
    set model $handoff/sdm_fast_1p32V_m40C.lib
}
if {[info exists ::env(BOUNDARY_MODEL)] && $::env(BOUNDARY_MODEL) ne ""} {
    set model $::env(BOUNDARY_MODEL)
}
set block_figures $work/block_timing_$corner.txt
set report $work/boundary_$corner.txt
if {[info exists ::env(BOUNDARY_REPORT)] && $::env(BOUNDARY_REPORT) ne ""} {
    set report $::env(BOUNDARY_REPORT)
}

# Interfaces at the boundary
set groups {
    symbol_input {input {sym_valid sym_i[*] sym_q[*] sym_frame_start sym_modcod[*]}}
    llr_ready {input llr_ready}
    register_input {input {reg_req reg_we reg_addr[*] reg_wdata[*]}}
    llr_output {output {llr_valid llr_data[*] llr_frame_start llr_modcod[*]}}
    sym_ready {output sym_ready}
    register_output {output {reg_ack reg_rdata[*]}}
    bist_input {input {bist_en bist_sel[*] bist_port bist_men bist_wen bist_ren bist_addr[*] bist_din[*]}}
    bist_output {output bist_dout[*]}
}

# Load the routed block or the model
# Both read the block's own constraints, port drivers included, at one corner.
if {$side eq "block"} {
    puts "boundary: timing the routed block at the $corner corner"
    foreach lib $libraries {
        read_liberty $lib
    }
    read_db $::env(RESULTS_DIR)/final.odb
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(RESULTS_DIR)/final_$corner.spef
} else {
    puts "boundary: timing $model in a wrapper at the $corner corner"
    read_lef $::env(TECH_LEF)
    read_lef $handoff/sdm.lef

    # Read the standard cells for the port drivers, then the model
    read_liberty [lindex $libraries 0]
    read_liberty $model

    # Wrap the model in a top with the block's own ports
    set handle [open $handoff/sdm.v]
    set declarations {}
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $handle
    set handle [open $work/boundary_top.v w]
    puts $handle "module sdm_boundary ([join $names {, }]);"
    foreach declaration $declarations {
        puts $handle "  $declaration"
    }
    puts $handle "  sdm u_sdm ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $handle endmodule
    close $handle
    read_verilog $work/boundary_top.v
    link_design sdm_boundary

    # Read the same constraints
    # Exceptions on the block's own registers find nothing in the wrapper and are dropped
    # with a warning each, as they should be.
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# Measure each port
# Setup and hold are the times before and after the capturing edge at the clock port that
# the input must meet, found from the worst path of each input edge. A port's own arrival
# is taken off, so that the input delays, whose reference register only the block has,
# drop out. Outputs give the clock-to-output arrival at the pin, late and early.
proc input_figures {port} {
    set setup ""
    set hold ""
    foreach edge {rise_from fall_from} {
        foreach path_end [find_timing_paths -$edge $port -path_delay max -group_path_count 1] {
            set period [get_property [get_property $path_end endpoint_clock] period]
            set start [get_property [lindex [get_property $path_end points] 0] arrival]
            set value [expr {$period - [get_property $path_end slack] - $start}]
            if {$setup eq "" || $value > $setup} {
                set setup $value
            }
        }
        foreach path_end [find_timing_paths -$edge $port -path_delay min -group_path_count 1] {
            set start [get_property [lindex [get_property $path_end points] 0] arrival]
            set value [expr {$start - [get_property $path_end slack]}]
            if {$hold eq "" || $value > $hold} {
                set hold $value
            }
        }
    }
    list setup $setup hold $hold
}

proc output_figures {port} {
    set late ""
    set early ""
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1] {
        set value [get_property $path_end arrival]
        if {$late eq "" || $value > $late} {
            set late $value
        }
    }
    foreach path_end [find_timing_paths -to $port -path_delay min -group_path_count 1] {
        set value [get_property $path_end arrival]
        if {$early eq "" || $value < $early} {
            set early $value
        }
    }
    list clock_to_output_max $late clock_to_output_min $early
}

set figures {}
foreach {group entry} $groups {
    lassign $entry direction patterns
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        foreach {check value} [${direction}_figures $port] {
            dict set figures [list $group $name $check] $value
        }
    }
}
puts "boundary: [dict size $figures] figures at [llength [lsort -unique [lmap key [dict keys $figures] { lindex $key 1 }]]] ports"

# Keep the block's figures for the model session
if {$side eq "block"} {
    set handle [open $block_figures w]
    dict for {key value} $figures {
        puts $handle [list {*}$key $value]
    }
    close $handle
    puts "boundary: wrote $block_figures"
    exit 0
}

# Compare with the block
set handle [open $block_figures]
set reference {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line group name check value
    dict set reference [list $group $name $check] $value
}
close $handle

set faults 0
set rows {}
set worst {}
set counts {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
    lassign $key group name check
    set block_value [expr {[dict exists $reference $key] ? [dict get $reference $key] : ""}]
    set model_value [expr {[dict exists $figures $key] ? [dict get $figures $key] : ""}]
    if {$block_value eq "" || $model_value eq ""} {
        puts "boundary: FAIL $name $check is timed by the [expr {$block_value eq "" ? "model" : "block"}] alone"
        incr faults
        continue
    }
    set difference [expr {1000.0 * ($model_value - $block_value)}]
    lappend rows [format "%-20s %-20s %-20s %9.3f %9.3f %8.1f" $group $name $check $block_value $model_value $difference]
    set summary [list $group $check]
    dict incr counts $summary
    if {![dict exists $worst $summary] || abs($difference) > abs([lindex [dict get $worst $summary] 0])} {
        dict set worst $summary [list $difference $name]
    }
    if {abs($difference) > $tolerance_ps} {
        incr faults
    }
}

# Write the table
set handle [open $report w]
puts $handle "Boundary timing of the sdm model against the routed block, $corner corner"
puts $handle "Written by scripts/boundary_timing.tcl (make handoff) from [file tail $model] and"
puts $handle "$::env(RESULTS_DIR)/final.odb with final_$corner.spef, both under $::env(SDC_FILE)."
puts $handle "Times in ns from the clock edge at the block's clock port; setup and hold include the"
puts $handle "clock uncertainty. Differences are model less block, in ps, and may be $tolerance_ps ps at most."
puts $handle ""
puts $handle [format "%-20s %-20s %6s %10s  %s" group check ports worst_ps port]
dict for {summary entry} $worst {
    lassign $entry difference name
    set line [format "%-20s %-20s %6d %+10.1f  %s" {*}$summary [dict get $counts $summary] $difference $name]
    puts $handle $line
    puts "boundary: $corner $line"
}
puts $handle ""
puts $handle [format "%-20s %-20s %-20s %9s %9s %8s" group port check block_ns model_ns diff_ps]
foreach row $rows {
    puts $handle $row
}
close $handle
puts "boundary: wrote $report"

if {$faults} {
    puts "boundary: FAIL, $faults figures of the $corner model differ from the block by more than $tolerance_ps ps or are missing"
    exit 1
}
puts "boundary: PASS, every figure of the $corner model within $tolerance_ps ps of the block"
exit 0
