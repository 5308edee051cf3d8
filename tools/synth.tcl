# Demapper synthesis

lassign $argv file_list sdc_file netlist stages threads

# Slow corner, cells first so that they set the units
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Wires from the technology, not the wire load model
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)

# Cells the layout must not receive
# The plain clock gate and the bus holder have no place in this block; the RTL's own
# sg13g2_slgcp_1 instances stay because they are kept as written.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Registers as written
# Keep every register under its RTL name and polarity so that the layout netlist
# still pairs with the RTL after scan insertion.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $threads

# Sources from the file list
set sources {}
set list_dir [file dirname [file normalize $file_list]]
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[file exists $line]} {
        lappend sources [file normalize $line]
    } else {
        lappend sources [file normalize [file join $list_dir $line]]
    }
}
close $handle
read_rtl -top sdm {*}$sources
link_design sdm

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" -quiet]
puts "keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $stages
write_netlist -flat $netlist

# Reports
report_design_area
report_cell_usage
report_checks -path_count 5
report_wns
report_tns
