# BMRX pins by edge

set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set horizontal $::env(IO_PLACER_H)
set vertical $::env(IO_PLACER_V)
set pitch 0.864
set pin_count 0

# Place a column of pins on the west or east edge, from north to south
proc place_column {names x top} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer $::horizontal -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $::pitch}]
        incr ::pin_count
    }
}

# Place a row of pins on the north or south edge, from west to east
proc place_row {names left y step} {
    set x $left
    foreach name $names {
        place_pin -pin_name $name -layer $::vertical -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
        incr ::pin_count
    }
}

# Name the bits of a bus from its highest
proc bus_bits {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Lanes on the west edge, lane 0 northmost, each clock amid its data
# The lowest quarter of the edge stays free for the core clock trunk.
set lane_top [expr {$row_y - $::env(MACRO_ROWS_HALO_Y)}]
set lane_bottom [expr {$core_bottom + 0.25 * ($lane_top - $core_bottom)}]
set lane_slot [expr {($lane_top - $lane_bottom) / 3.0}]
foreach lane {0 1 2} {
    set names [concat [lrange [bus_bits lane${lane}_data 18] 0 8] lane${lane}_clk lane${lane}_valid [lrange [bus_bits lane${lane}_data 18] 9 end]]
    set center [expr {$lane_top - ($lane + 0.5) * $lane_slot}]
    set lane_center($lane) $center
    place_column $names 0 [expr {$center + 9 * $pitch}]
}

# Configuration stream on the north edge, above the central channel
set core_middle [expr {($core_left + $core_right) / 2.0}]
set best_distance 1e9
foreach {west east} $row_order {
    set channel_west [ord::dbu_to_microns [[[dict get $macros $west] getBBox] xMax]]
    set channel_east [ord::dbu_to_microns [[[dict get $macros $east] getBBox] xMin]]
    set middle [expr {($channel_west + $channel_east) / 2.0}]
    if {[[[dict get $macros $west] getBBox] yMin] != [ord::microns_to_dbu $row_y]} continue
    set distance [expr {abs($middle - $core_middle)}]
    if {$distance <= $best_distance + 0.1} {
        set best_distance $distance
        set configuration_middle $middle
    }
}
set names [concat [bus_bits cfg_data 32] cfg_valid cfg_first cfg_last cfg_ready]
set configuration_step 0.144
set left [expr {$configuration_middle - ([llength $names] - 1) * $configuration_step / 2.0}]
place_row $names $left $die_top $configuration_step
puts [format "pins: configuration stream centred at x %.3f" $configuration_middle]

# Decision stream on the east edge, below the macros
set names [concat dec_valid dec_burst_start dec_burst_end [bus_bits dec_onu_id 8] [bus_bits dec_symbols 18] [bus_bits dec_reliability 36]]
set middle [expr {($core_bottom + $macro_bottom - $::env(MACRO_ROWS_HALO_Y)) / 2.0}]
place_column $names $die_right [expr {$middle + ([llength $names] - 1) * $pitch / 2.0}]

# Core clock at the southwest corner, then resets and scan to its east
place_row core_clk [expr {$core_left + 2.0}] 0 0
set names [concat rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n scan_en]
for {set chain 0} {$chain < 11} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $names [expr {$core_left + 12.0}] 0 [expr {2 * $pitch}]

# Check that every port has its place
set ports [llength [$block getBTerms]]
if {$pin_count != $ports} {
    error "pins: placed $pin_count of $ports ports"
}
puts "pins: placed $pin_count ports"
