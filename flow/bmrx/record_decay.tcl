# BMRX record decay ECO on the signed layout

source flow/lib/stage.tcl
source flow/lib/threshold.tcl

# Open the signed database at both corners
read_corner_libraries
read_db $::env(RECORD_DECAY_START)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]
set database [ord::get_db]
puts "record_decay: loaded $::env(RECORD_DECAY_START), [llength [$block getInsts]] instances"

# Cells with a signal output that nothing reads
proc unread_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set outputs 0
        set read 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [$net getITermCount] > 1} { incr read }
        }
        if {$outputs && !$read} { lappend found $inst }
    }
    return $found
}

# Cells as they stand, to find what a step changes
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Note the start
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_states [cell_states]
set unread_before [dict create]
foreach inst [unread_cells] { dict set unread_before [$inst getName] 1 }
puts "record_decay: [dict size $start] start instances, [dict size $unread_before] already unread"

# Time the start on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing record_decay_start

# Setup slack of every start pin that a register output reaches
set start_slacks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            set slack [get_property [get_pins [string map {[ \\[ ] \\]} $load_name]] slack_max]
            if {[string is double -strict $slack]} { dict set start_slacks $load_name $slack }
        }
    }
}

# Take the fill out and open the routing for edits
remove_fillers
global_route -start_incremental

# Build the cone
source $::env(RECORD_DECAY_CONE)
foreach name $cone_nets {
    odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $cone_cells {
    lassign $cell name master_name
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} { error "record_decay: no master $master_name" }
    lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach connection $cone_pins {
    lassign $connection inst_name pin_name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "record_decay: no net $net_name" }
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
}
puts "record_decay: [llength $new_insts] cone cells, [llength $cone_nets] new nets"

# Move the changed registers' data pins to the cone
set touched_nets [dict create]
foreach drive $cone_drives {
    lassign $drive register pin_name net_name
    set iterm [[$block findInst $register] findITerm $pin_name]
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}
puts "record_decay: [llength $cone_drives] data pins moved"

# Remove the cells that nothing reads any more
set removed {}
while {1} {
    set batch {}
    foreach inst [unread_cells] {
        if {![dict exists $start [$inst getName]] || [dict exists $unread_before [$inst getName]]} continue
        lappend batch $inst
    }
    if {![llength $batch]} break
    foreach inst $batch {
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
        }
        odb::dbInst_destroy $inst
    }
}
set empty_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
set removed_list [open $build/record_decay_removed.txt w]
puts $removed_list [join [lsort $removed] "\n"]
close $removed_list
puts "record_decay: [llength $removed] cells removed, $empty_nets empty nets deleted"

# Put the cone's loads on start registers behind a buffer of their own
# Register outputs cannot be resized, and where they feed close start paths
# the cone's loads would slow these. Start slacks come from the extraction
# of the start.
set isolation_master [$database findMaster $::env(RECORD_DECAY_ISOLATION_BUFFER)]
set isolated 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set new_loads {}
        set start_slack 1e30
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            if {[dict exists $start_slacks $load_name]} {
                set start_slack [expr {min($start_slack, [dict get $start_slacks $load_name])}]
            } elseif {![dict exists $start [[$load getInst] getName]]} {
                lappend new_loads $load
            }
        }
        if {$start_slack > $::env(RECORD_DECAY_ISOLATION_SLACK) || ![llength $new_loads]} continue
        set name "record_decay_isolation_$isolated"
        set buffer [odb::dbInst_create $block $isolation_master $name]
        set isolated_net [odb::dbNet_create $block "${name}_net"]
        foreach load $new_loads {
            $load disconnect
            $load connect $isolated_net
        }
        foreach buffer_iterm [$buffer getITerms] {
            if {[$buffer_iterm isOutputSignal]} {
                $buffer_iterm connect $isolated_net
            } elseif {[$buffer_iterm getSigType] eq "SIGNAL"} {
                $buffer_iterm connect $net
            }
        }
        lappend new_insts $buffer
        dict set touched_nets [$net getName] 1
        incr isolated
    }
}
puts "record_decay: $isolated register outputs give the cone a buffer of its own"

# Start cells stay where they are
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

# Seed each new cell at the median of the placed cells that drive its inputs
# and read its outputs
# A broadcast input, such as a select that reaches every bin, says nothing
# of where a cell belongs and is passed over.
set seed_fanout 16
proc connected_points {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set output [$iterm isOutputSignal]
        if {!$output && [$net getITermCount] > $::seed_fanout} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            if {$output == [$other isOutputSignal]} continue
            lappend points [dict get $placed [$neighbour getName]]
        }
    }
    return $points
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lassign [$inst getLocation] x y
        dict set placed [$inst getName] [list $x $y]
    }
}
# Cells that see only new cells take their place in later rounds, and the
# last rounds take broadcast nets too.
set unseeded $new_insts
for {set round 0} {$round < 10 && [llength $unseeded]} {incr round} {
    if {$round == 8} { set seed_fanout 1000000 }
    set next $placed
    set waiting {}
    foreach inst $unseeded {
        set points [connected_points $inst $placed]
        if {![llength $points]} {
            lappend waiting $inst
            continue
        }
        set xs {}
        set ys {}
        foreach point $points {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        dict set next [$inst getName] [list [median $xs] [median $ys]]
    }
    set placed $next
    set unseeded $waiting
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} { error "record_decay: [$inst getName] connects to nothing placed" }
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Shorten the new cells' wires from their seeds, then legalize them
# among the locked ones
global_placement -skip_nesterov_place -initial_place_max_fanout $seed_fanout
detailed_placement
check_placement -verbose
set moves {}
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
}
set moves [lsort -real $moves]
puts [format "record_decay: new cells moved from their seeds by %.1f um median, %.1f um at the 90th percentile, %.1f um at most" \
    [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves [expr {[llength $moves] * 9 / 10}]] [lindex $moves end]]
save_stage record_decay_placed

# Hold every start cell, and every start net that no new cell reads
# Repair may then only size new cells and buffer their nets.
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
}
proc hold_start_nets {} {
    set free [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::start [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set free [$net getName] 1 }
        }
    }
    set held 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "record_decay: [dict size $free] nets free for repair, $held held"
}
hold_start_nets

# Repair drive on estimated wires
# A fanout limit has the broadcast select of the stored counts built as a
# tree of buffers rather than a chain.
estimate_parasitics -placement
report_corner_timing record_decay_placed
set_max_fanout $::env(RECORD_DECAY_MAX_FANOUT) [current_design]
repair_design -pre_placement
detailed_placement
check_placement

# Take the wires off every net whose pins changed since a state, and route them
proc route_changed_nets {name before} {
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] 1 }
        }
    }
    set count 0
    dict for {net_name flag} $::touched_nets {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "record_decay: $name, wires of $count nets taken off"
    global_route -end_incremental
    detailed_route -output_drc $::build/record_decay_${name}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)
    set ::touched_nets [dict create]
}
route_changed_nets first_route $start_states

# Repair setup and hold on extracted wires
# This extraction reads the start's worst setup about 16 ps worse than the
# sign-off does, which leaves the cone that much in hand.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing record_decay_routed
global_route -start_incremental
set routed_states [cell_states]
hold_start_nets
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -skip_buffer_removal -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement

# No start cell may have moved or changed
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
puts "record_decay: $moved start cells moved, $resized resized"
if {$moved || $resized} { error "record_decay: start cells moved or resized" }

# Route what the repair changed
route_changed_nets second_route $routed_states

# Swap cells on the late paths of the cone to SLVT
# A swap keeps the footprint and the pins, so no wire changes. Start cells
# change only their threshold voltage here, and only on paths that the cone
# joins.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing record_decay_routed_again
proc cone_path {path} {
    foreach pin [$path pins] {
        set inst [$::block findInst [file dirname [get_full_name $pin]]]
        if {$inst ne "NULL" && ![dict exists $::start [$inst getName]]} { return 1 }
    }
    return 0
}
# Clock gates and the clock trees keep their cells.
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
set swapped 0
set start_swapped 0
for {set round 0} {$round < $::env(RECORD_DECAY_SWAP_ROUNDS)} {incr round} {
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::env(SETUP_SLACK_MARGIN)] {
        set path [$path_end path]
        if {![cone_path $path]} continue
        foreach pin [$path pins] {
            set inst [$block findInst [file dirname [get_full_name $pin]]]
            if {$inst eq "NULL" || [clock_cell $inst]} continue
            set master_name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} continue
            dict set candidates [$inst getName] $stem
        }
    }
    lassign [slvt_count] cells slvt
    set room [expr {int($cells * $::env(SLVT_SHARE_LIMIT) / 100.0) - $slvt - $::env(RECORD_DECAY_SWAP_SPARE)}]
    if {![dict size $candidates] || $room <= 0} break
    dict for {name stem} $candidates {
        if {$room <= 0} break
        set twin [$database findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        set inst [$block findInst $name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        $inst setDoNotTouch $held
        incr swapped
        incr room -1
        if {[dict exists $start $name]} { incr start_swapped }
    }
    report_corner_timing record_decay_swapped_$round
}
puts "record_decay: $swapped cells swapped to SLVT, $start_swapped of them start cells"

# Repair the hold that the swaps took, on the cone's nets
global_route -start_incremental
set swapped_states [cell_states]
hold_start_nets
repair_timing -hold -skip_buffer_removal -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement
route_changed_nets third_route $swapped_states
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing record_decay_held

# Start cells keep their places, and change at most their threshold voltage
set moved 0
set changed 0
set swapped_start 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    if {[regsub {_(L|R|SL)$} $now {} ] eq [regsub {_(L|R|SL)$} $master {}]} { incr swapped_start } else { incr changed }
}
puts "record_decay: $moved start cells moved, $changed changed, $swapped_start swapped in threshold voltage"
if {$moved || $changed} { error "record_decay: start cells moved or changed" }

# Release the start cells and nets
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    $inst setPlacementStatus [lindex [dict get $start $name] 3]
    $inst setDoNotTouch 0
}
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Unfilled view for the floorplan check
write_def $build/record_decay_unfilled.def

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the database, DEF and netlist before extraction
save_stage record_decay
write_verilog $build/record_decay.v
puts "stage: wrote $build/record_decay.v"

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing record_decay
report_slvt_share record_decay
report_design_area
