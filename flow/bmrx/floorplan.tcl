# BMRX floorplan

source flow/lib/stage.tcl

# Read the synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Measure cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for the utilization at 3:2, unless the outline is frozen
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
    set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
    puts "floorplan: outline frozen in the settings"
} else {
    set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
    set core_height [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height) * $row_height}]
    set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
set margin $::env(CORE_MARGIN)
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
    -site $::env(PLACE_SITE)
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the routing tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the macro row and the pins
source flow/bmrx/macros.tcl
source flow/bmrx/pins.tcl

# Insert taps and end caps
# The x halo is half a channel, so that no short row forms between facing macros.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Swap in the scan flops
source flow/bmrx/scan_flops.tcl

save_stage floorplan
