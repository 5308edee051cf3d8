# Parasitics of the routed database

read_db $::env(EXTRACT_DB)

# Extract once and scale the capacitance to each corner
# The rules are nominal, so the slow and fast corners take 1.12 and 0.88 of it, as sign-off
# does. This runs in a session of its own because extraction drops the router's patches
# from the wires it has loaded.
source flow/via_resistance.tcl
use_lef_via_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
set prefix $::env(EXTRACT_PREFIX)
write_spef ${prefix}_nominal.spef
set handle [open ${prefix}_nominal.spef]
set text [read $handle]
close $handle
foreach corner {slow fast} scale {1.12 0.88} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
}
puts "extract: wrote ${prefix}_slow.spef and ${prefix}_fast.spef"
