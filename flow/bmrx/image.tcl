# BMRX layout picture

# Read the layout's DEF with the platform's views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins and the upper signal layers without the supply grid
set options {}
foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE) from $::env(IMAGE_DEF)"
