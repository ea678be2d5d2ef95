# BMRX spare cells

# Masters of one group, west to east
set database [ord::get_db]
set group_cells {}
set group_width 0
foreach item $::env(SPARE_CELLS) {
    lassign [split $item :] type cell
    set master [$database findMaster $cell$::env(SPARE_THRESHOLD)]
    if {$master eq "NULL"} { error "spares: no master $cell$::env(SPARE_THRESHOLD)" }
    lappend group_cells $type $master
    incr group_width [$master getWidth]
}
set half_width [expr {$group_width / 2}]

# Macros and their halos
set keepouts {}
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Fixed cells by row, taps and end caps
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find a free span of the group in one row
# The grid point is the group's middle. A tap or end cap in the way moves the
# group along its row, a site at a time, up to SPARE_SHIFT either way.
proc free_span {row middle} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set limit [ord::microns_to_dbu $::env(SPARE_SHIFT)]
    set nominal [expr {$origin + round(double($middle - $::half_width - $origin) / $site) * $site}]
    set taken [expr {[dict exists $::fixed [$box yMin]] ? [dict get $::fixed [$box yMin]] : {}}]
    for {set step 0} {$step * $site <= $limit} {incr step} {
        foreach left [lsort -unique [list [expr {$nominal + $step * $site}] [expr {$nominal - $step * $site}]]] {
            set right [expr {$left + $::group_width}]
            if {$left < [$box xMin] || $right > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0 }
            }
            if {$clear} { return $left }
        }
    }
    return ""
}

# Place one group and tie its inputs
# NAND inputs tie high and all others low, so that every output rests at a
# known level. The flops take their clock from the low tie, so no tree sees them.
proc place_group {name row left} {
    set nets [dict create]
    foreach level {high low} {
        set net [odb::dbNet_create $::block ${name}_$level]
        $net setSigType SIGNAL
        dict set nets $level $net
    }
    set counts [dict create]
    set x $left
    foreach {type master} $::group_cells {
        dict incr counts $type
        set inst [odb::dbInst_create $::block $master ${name}_$type[expr {[dict get $counts $type] - 1}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]

        # The database calls a fixed cell FIRM, which the DEF writes as FIXED.
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [dict get $nets [expr {$type in $::env(SPARE_TIE_HIGH) ? "high" : "low"}]]
            } elseif {$type eq "tie_high"} {
                $iterm connect [dict get $nets high]
            } elseif {$type eq "tie_low"} {
                $iterm connect [dict get $nets low]
            }
        }

        # The tree builder stops on a flop that is dont_touch, so flops stay free.
        if {$type ne "flop"} { $inst setDoNotTouch 1 }
    }

    # Keep repair off the tie nets, which take no pin once dont_touch
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
}

# Walk the grid from the southwest corner of the core
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set columns [expr {[$core dx] / $pitch}]
set grid_rows [expr {[$core dy] / $pitch}]
set placed 0
set skipped 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set y [expr {[$core yMin] + $pitch / 2 + $grid_row * $pitch}]

        # Find the row under the point that holds the whole group
        set home ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x - $half_width && $x + $half_width <= [$box xMax]} {
                set home $row
            }
        }
        set clear [expr {$home ne ""}]
        foreach zone $keepouts {
            lassign $zone zone_left zone_bottom zone_right zone_top
            if {$x + $half_width > $zone_left && $x - $half_width < $zone_right && $y >= $zone_bottom && $y < $zone_top} {
                set clear 0
            }
        }
        if {!$clear} {
            incr skipped
            continue
        }
        set left [free_span $home $x]
        if {$left eq ""} { error "spares: no free span for group $column $grid_row in [$home getName]" }
        place_group spare_${column}_$grid_row $home $left
        incr placed
    }
}
set cell_count [expr {$placed * [llength $group_cells] / 2}]
set area [expr {$placed * [ord::dbu_to_microns $group_width] * [ord::dbu_to_microns [[lindex $group_cells 1] getHeight]]}]
puts [format "spares: placed %d groups of %d cells (%d cells, %.1f um2), skipped %d grid points over macros or off the rows" \
    $placed [expr {[llength $group_cells] / 2}] $cell_count $area $skipped]
