# BMRX placement regions

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the bottom of the macro row
set row_bottom $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] - [ord::microns_to_dbu $::env(MACRO_TRACK_PITCH)]} {
        set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [$box yMin]])}]
    }
}

# Gather the cells of a unit by instance name
proc unit_cells {prefix} {
    set cells {}
    set area 0.0
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lappend cells $inst
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {![llength $cells]} {
        error "regions: no cell of ${prefix}"
    }
    return [list $cells $area]
}

# Make a region that holds a unit's cells
proc make_region {name cells left bottom right top} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "regions: %s holds %d cells in %.1f %.1f %.1f %.1f" $name [llength $cells] $left $bottom $right $top]
}

# Find the middle of a pin group
proc pin_middle {pattern axis} {
    set sum 0.0
    set count 0
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {$axis eq "y"} {
            set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        } else {
            set sum [expr {$sum + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        }
        incr count
    }
    return [expr {$sum / $count}]
}

set density $::env(REGION_DENSITY)

# Lane captures at the west edge, each around its clock pin
foreach lane {0 1 2} {
    lassign [unit_cells u_lane${lane}.] cells area
    set width $::env(LANE_REGION_WIDTH)
    set height [expr {$area / $density / $width}]
    set middle [pin_middle lane${lane}_clk y]
    make_region lane${lane} $cells $core_left [expr {$middle - $height / 2}] [expr {$core_left + $width}] [expr {$middle + $height / 2}]
}

# Delayed-LMS hub in the centre
lassign [unit_cells u_hub.] cells area
set side [expr {sqrt($area / $density)}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $row_bottom) / 2}]
make_region hub $cells [expr {$middle_x - $side / 2}] [expr {$middle_y - $side / 2}] [expr {$middle_x + $side / 2}] [expr {$middle_y + $side / 2}]

# Output register in a column at the east edge, beside the decision pins
lassign [unit_cells u_out.] cells area
set width $::env(OUT_REGION_WIDTH)
set height [expr {$area / $density / $width}]
set middle [pin_middle dec_* y]
make_region out $cells [expr {$core_right - $width}] [expr {$middle - $height / 2}] $core_right [expr {$middle + $height / 2}]
