# Placement density map data

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(MAP_DEF)

# Write the placement density heat map as a table
# The heat map is filled only in a session with the viewer.
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::dump_heatmap Placement $::env(MAP_TABLE)
