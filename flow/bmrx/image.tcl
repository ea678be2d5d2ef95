# BMRX placed layout picture

# Read the placed DEF with the platform's views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/place.def

# Draw cells, macros and pins without the supply grid
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution 0.2 {*}$options doc/layout/bmrx_placed.png
puts "image: wrote doc/layout/bmrx_placed.png"
