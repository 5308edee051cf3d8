# Insertion delay table

if {![llength $argv]} {
    puts "insertion-table: name the logs of scripts/insertion_delay.tcl"
    exit 1
}

# Gather the rows of every corner
set pattern {^(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)$}
set rows {}
set corners {}
foreach log $argv {
    set handle [open $log]
    set found 0
    foreach line [split [read $handle] \n] {
        if {[regexp $pattern $line -> corner clock group count least mean most skew]} {
            lappend rows [list $corner $clock $group $count $least $mean $most $skew]
            dict set means $corner $clock $group $mean
            incr found
        }
    }
    close $handle
    if {!$found} {
        puts "insertion-table: FAIL, $log holds no rows"
        exit 1
    }
    lappend corners $corner
}

# Print the arrivals
puts [format "%-6s %-9s %-14s %6s %8s %8s %8s %8s" corner clock group count min_ns mean_ns max_ns skew_ns]
foreach row $rows {
    puts [format "%-6s %-9s %-14s %6d %8.3f %8.3f %8.3f %8.3f" {*}$row]
}

# Print the balance figures
# Each neighbour balances the flops at its side of an interface to the mean at ours.
puts ""
puts "balance figures, the mean clock arrival at the port flops of each interface"
puts [format "%-22s %-9s %s" interface clock [join [lmap corner $corners {format "%8s" ${corner}_ns}]]]
foreach {interface clock group} {
    "symbol input (west)" core_clk symbol-port
    "LLR output (east)" core_clk llr-port
    "register port" cfg_clk register-port
} {
    set figures {}
    foreach corner $corners {
        if {![dict exists $means $corner $clock $group]} {
            puts "insertion-table: FAIL, no $group row for $clock at the $corner corner"
            exit 1
        }
        lappend figures [format "%8.3f" [dict get $means $corner $clock $group]]
    }
    puts [format "%-22s %-9s %s" $interface $clock [join $figures]]
}
