# Congestion map data

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(MAP_DEF)

# Route globally with the flow's layers and capacities
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -allow_congestion

# Write the routing heat map as a table
# The heat map is filled only in a session with the viewer, which also draws it.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(MAP_TABLE)
