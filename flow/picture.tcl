# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/place.def

# Draw the placed layout
save_image -resolution 2.0 $::env(RESULTS_DIR)/place.png
