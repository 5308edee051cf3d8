# Cut layers at the tech LEF's resistance
# The platform's RC set-up gives Via1 to Via4 2 ohm and the top vias 0.4 and 0.22 ohm, a
# tenth of the RESISTANCE that the kit's tech LEF gives each cut layer (20, 4.0 and 2.2 ohm),
# and the database keeps those values. Sign-off extracts with the LEF's, and on the platform's
# the clock arrivals came out 0.041 ns earlier on the mean and -0.034 to +0.022 ns apart
# sink by sink (runs, Run 19), so the ECO balanced a tree that sign-off sees otherwise. Every
# extraction of the flow takes the LEF's values first.
proc use_lef_via_resistance {} {
    set handle [open $::env(TECH_LEF)]
    set lef [read $handle]
    close $handle
    set set 0
    set layer ""
    set cut 0
    set ohms ""
    foreach line [split $lef "\n"] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line - name]} {
            set layer $name
            set cut 0
            set ohms ""
        } elseif {$layer ne "" && [regexp {^END\s+(\S+)\s*$} $line - name] && $name eq $layer} {
            if {$cut && $ohms ne ""} {
                set found [[ord::get_db_tech] findLayer $layer]
                if {$found eq "NULL"} {
                    error "via resistance: no layer $layer in the database"
                }
                $found setResistance $ohms
                puts "via resistance: $layer $ohms ohm"
                incr set
            }
            set layer ""
        } elseif {$layer ne ""} {
            if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
                set cut 1
            }
            regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms
        }
    }
    if {$set == 0} {
        error "via resistance: no cut layer with a RESISTANCE in $::env(TECH_LEF)"
    }
    puts "via resistance: $set cut layers at the tech LEF's resistance"
}
