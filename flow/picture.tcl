# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# Draw the layout at about 3.6 um a pixel
save_image -resolution 3.6 $::env(RESULTS_DIR)/$stage.png
