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
