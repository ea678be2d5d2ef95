# BMRX macro row

# Find the macros by name
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_(hist|snap)([0-9]+)[./]} [$inst getName] -> kind index]} {
        error "macros: [$inst getName] is no histogram or snapshot macro"
    }
    dict set macros $kind$index $inst
}
set row_order {hist0 hist1 hist2 hist3 hist4 hist5 hist6 hist7 snap0 snap1 snap2 snap3}
foreach name $row_order {
    if {![dict exists $macros $name]} { error "macros: u_$name is missing" }
}

# Measure the row
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set master [[dict get $macros hist0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {6 * $pair_width}]
set core_width [expr {$core_right - $core_left}]

# Put the row on the pin track grid, below the core's top edge
# The macro pins sit on M4 tracks only where the macro's y is a multiple of the track pitch.
set track_pitch $::env(MACRO_TRACK_PITCH)
set row_y [expr {floor(($core_top - $macro_height) / $track_pitch + 1e-6) * $track_pitch}]

# Choose one row or the two-tier variant
# Narrower than the row plus 8 um, the snapshot pairs stack at the east end.
if {$core_width >= $row_width + $::env(MACRO_EDGE_GAP)} {
    set variant row
    set row_left [expr {$core_left + ($core_width - $row_width) / 2.0}]
    set places {}
    foreach pair {0 1 2 3 4 5} {
        lappend places [list [expr {$row_left + $pair * $pair_width}] $row_y]
    }
} else {
    set variant two_tier
    if {$core_width < 5 * $pair_width} {
        error [format "macros: a core of %.2f um is narrower than the two-tier variant (%.2f um)" $core_width [expr {5 * $pair_width}]]
    }
    set row_left [expr {$core_left + ($core_width - 5 * $pair_width) / 2.0}]
    set places {}
    foreach pair {0 1 2 3} {
        lappend places [list [expr {$row_left + $pair * $pair_width}] $row_y]
    }
    set column_left [expr {$core_right - $pair_width}]
    lappend places [list $column_left $row_y]
    lappend places [list $column_left [expr {$row_y - $macro_height - $channel}]]
}
puts [format "macros: %s variant, row %.2f um wide in a core of %.2f um" $variant $row_width $core_width]

# Place each pair with its pins facing the channel
# The pins lie on the west edge in R0, so the west macro of a pair is mirrored (MY).
foreach {west east} $row_order place $places {
    lassign $place x y
    place_macro -macro_name [[dict get $macros $west] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $macros $east] getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
}

# Report the places
set macro_bottom $core_top
foreach name $row_order {
    set inst [dict get $macros $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [ord::dbu_to_microns [$box yMin]])}]
    puts [format "macros: u_%s at %.3f %.3f %s" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# Remove the rows of the macro band
# Rows that stayed in the band would hold taps that no cell needs, in
# slivers beside and between the macros. The lower tier of the two-tier
# variant is cut out by the tap halo instead.
set band_bottom [ord::microns_to_dbu [expr {$row_y - $::env(MACRO_ROWS_HALO_Y)}]]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_bottom} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "macros: removed $removed rows under the macro band"
