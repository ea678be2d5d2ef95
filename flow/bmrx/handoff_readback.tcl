# BMRX hand-off read-back

set view $::env(READBACK_VIEW)
set corner $::env(READBACK_CORNER)
set handoff $::env(HANDOFF_DIR)
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
read_lef $::env(TECH_LEF)

switch $view {
    netlist {
        # Time the flat netlist with its SPEF and constraints
        foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
            read_lef $lef
        }
        foreach library $libraries {
            read_liberty $library
        }
        read_verilog $handoff/bmrx.v
        link_design bmrx
        read_sdc $handoff/bmrx_func_$corner.sdc
        read_spef $handoff/bmrx_$corner.spef
        report_parasitic_annotation
    }
    macro {
        # Time a top that holds the block as a macro
        # The cell libraries only give the ports' driving cell.
        read_lef $handoff/bmrx.lef
        foreach library $libraries {
            read_liberty $library
        }
        read_liberty $handoff/bmrx_$corner.lib
        read_verilog $::env(READBACK_TOP)
        link_design bmrx_top
        read_sdc flow/bmrx/handoff_top.sdc

        # Match the abstract's pins to the model's
        set master [[ord::get_db] findMaster bmrx]
        set model [lindex [get_lib_cells bmrx_$corner/bmrx] 0]
        set pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            if {[$model find_liberty_port [$term getName]] eq "NULL"} {
                error "handoff: the abstract's pin [$term getName] is not in the timing model"
            }
            incr pins
        }
        puts "handoff: $pins signal pins of the abstract are in the timing model"
    }
    default {
        error "handoff: unknown view $view"
    }
}
puts [format "handoff: %s at %s, setup WNS %.2f ps, hold WNS %.2f ps" $view $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Worst path from or to one port, as slack and arrival in ps
proc port_path {side args} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return [list missing missing]
    }
    set end [lindex $ends 0]
    return [list [format %.2f [get_property $end slack]] [format %.2f [expr {[$end data_arrival_time] * 1e12}]]]
}

# Write the lane inputs' slack and the decision outputs' arrival
set out [open $::env(READBACK_OUTPUT).part w]
puts $out "# BMRX hand-off read-back of the $view view at $corner"
puts $out [join {port setup_ps hold_ps arrival_max_ps arrival_min_ps} \t]
foreach port [get_ports {lane*_data[*] lane*_valid}] {
    set name [get_full_name $port]
    set setup [lindex [port_path max -from $port] 0]
    set hold [lindex [port_path min -from $port] 0]
    puts $out [join [list $name $setup $hold - -] \t]
}
foreach port [get_ports {dec_*}] {
    set name [get_full_name $port]
    set late [lindex [port_path max -to $port] 1]
    set early [lindex [port_path min -to $port] 1]
    puts $out [join [list $name - - $late $early] \t]
}

# Note the leakage of this corner
# Leakage does not depend on the activity, so the default activity serves here.
if {$view eq "netlist"} {
    set power [sta::design_power [sta::cmd_scene]]
    puts $out [format "# leakage_mw %.3f macro_leakage_mw %.3f" [expr {[lindex $power 2] * 1e3}] [expr {[lindex $power 18] * 1e3}]]
}
close $out
file rename -force $::env(READBACK_OUTPUT).part $::env(READBACK_OUTPUT)
puts "handoff: wrote $::env(READBACK_OUTPUT)"
