# Stage procedures

set_thread_count $::env(NUM_CORES)
set build $::env(RESULTS_DIR)

# Read the slow libraries for timing
proc read_libraries {} {
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
}

# Open the database of an earlier stage, with its constraints
proc load_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
    set ::block [ord::get_db_block]
    puts "stage: loaded $name, [llength [$::block getInsts]] instances"
}

# Write the database and its DEF
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "stage: wrote $::build/$name.odb and $name.def"
}

# Report setup and hold at the slow corner
proc report_stage_timing {name} {
    estimate_parasitics -placement
    set setup_worst [sta::worst_slack -max]
    set setup_total [sta::total_negative_slack -max]
    set hold_worst [sta::worst_slack -min]
    puts [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $setup_worst $setup_total $hold_worst]
    report_checks -path_delay max -group_path_count 5 -format end > $::build/${name}_setup.rpt
    report_checks -path_delay max -fields {slew cap fanout} > $::build/${name}_setup_path.rpt
    report_checks -path_delay min -group_path_count 5 -format end > $::build/${name}_hold.rpt
}

# Read the slow and fast libraries as two corners
proc read_corner_libraries {} {
    define_corners slow fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }
}

# Open the database of an earlier stage at both corners
# The constraints are read with the tree counted as built, so that the port
# budgets take the mean clock arrival of the registers.
proc load_stage_corners {name} {
    read_corner_libraries
    read_db $::build/$name.odb
    set ::clock_tree_built [expr {$name ni {floorplan grid place}}]
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
    set ::block [ord::get_db_block]
    puts "stage: loaded $name at both corners, [llength [$::block getInsts]] instances"
}

# Report setup and hold at each corner
proc report_corner_timing {name} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup_worst [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold_worst [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
        set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
        puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $name $corner $setup_worst $setup_total $hold_worst $hold_total]
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format end > $::build/${name}_${corner}_setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > $::build/${name}_${corner}_hold.rpt
    }
    report_checks -path_delay max -fields {slew cap fanout} > $::build/${name}_setup_path.rpt
    report_checks -path_delay min -fields {slew cap fanout} > $::build/${name}_hold_path.rpt
}

# Repair hold with the kit's delay cells
# The small-drive pattern of DONT_USE_CELLS bars the HB delay cells, which give
# two to three times a BUFx2's delay for the area. They are free only here, so
# that setup repair never buffers with them. Hold repair also resizes port
# buffers and rebuffers into delay cells, which then miss setup and slew on
# their long wires, so those go back to their masters. Drive repair then mends
# the slew of new delay cells on long wires, and a last hold repair without
# delay cells mends what the two undid.
proc repair_hold {margin args} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::env(HOLD_DELAY_CELLS)
    set restored 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || ![string match HB* [[$inst getMaster] getName]]} continue
        if {[dict get $masters $name] ne [$inst getMaster]} {
            $inst swapMaster [dict get $masters $name]
            incr restored
        }
    }
    puts "hold: $restored cells resized into delay cells went back to their masters"
    repair_design
    repair_timing -hold -hold_margin $margin {*}$args
}
