# BMRX floorplan

source flow/lib/stage.tcl

# Copy the SRAM abstract with its supply stripes pulled back
# The SRAM ships no layout, so the GDS draws it from this abstract. Each M4
# supply stripe ends 24 nm from the signal pin on its own track and on the
# next one, which the router accepts and the DRC deck does not (40 nm). The
# copy starts the stripes at MACRO_STRIPE_START, 48 nm beyond the pins as the
# GDS draws them, and the layout and its GDS are made with it.
set macro_source [lsearch -inline $::env(ADDITIONAL_LEFS) */$::env(MACRO_NAME).lef]
set stream [open $macro_source]
set lines [split [read $stream] \n]
close $stream
set copy {}
set pin ""
set shortened 0
foreach line $lines {
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} { set pin $name }
    if {[regexp {^\s*END (\S+)\s*$} $line -> ended] && $ended eq $pin} { set pin "" }
    if {$pin in {VDD VSS} && [regsub {^(\s*RECT )0\.048 } $line "\\1$::env(MACRO_STRIPE_START) " line]} {
        incr shortened
    }
    lappend copy $line
}
if {$shortened == 0} { error "floorplan: no supply stripe of $macro_source starts at 0.048 um" }
file mkdir $build
set stream [open $::env(MACRO_LEF) w]
puts -nonewline $stream [join $copy \n]
close $stream
puts "floorplan: wrote $::env(MACRO_LEF), $shortened supply stripes from $::env(MACRO_STRIPE_START) um"

# Read the synthesized netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [lsearch -all -inline -not $::env(ADDITIONAL_LEFS) $macro_source] $::env(MACRO_LEF)] {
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
