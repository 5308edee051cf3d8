# Setup timing profile of one layout stage
# Writes every endpoint's worst setup path as a summary line and the worst paths in full,
# with the clock tree expanded, for scripts/timing_profile.py. The stage decides the wires:
# placement estimates after placement and the clock tree, the global routes (routed here
# afresh from the clock tree stage's database, with the route stage's layer adjustments),
# or the finished layout's extraction.

set stage $::env(PROFILE_STAGE)
set out $::env(PROFILE_OUT)
set paths [expr {[info exists ::env(PROFILE_PATHS)] ? $::env(PROFILE_PATHS) : 20}]
file mkdir $out

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PROFILE_DB)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 100
        estimate_parasitics -global_routing
    }
    final {
        read_spef $::env(PROFILE_SPEF)
    }
    default {
        error "profile: unknown stage $stage"
    }
}

puts "profile: $stage, $::env(PROFILE_DB)"

# One line for each endpoint: its worst path's start, end and slack
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary -digits 4 \
    > $out/summary.txt

# The worst paths in full, with both clock paths
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 4 > $out/paths.txt
puts "profile: wrote $out/summary.txt and $out/paths.txt"
