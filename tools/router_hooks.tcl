# Router hooks of the ECO stages

# Keep nets to a range of routing layers
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Check the routed rules and fail on any violation
# The router's check writes an empty report when it finds none.
proc check_route_rules {report} {
    detailed_route -check_only -output_drc $report
    if {[file size $report] != 0} {
        error "router hooks: rule violations in $report"
    }
}

# Check the wiring by metal alone and fail on any open or dead end
proc check_route_wiring {} {
    set faults [check_wiring -verbose]
    if {$faults != 0} {
        error "router hooks: $faults wiring faults"
    }
}

# Options of a hold repair that pads no end that meets its margin
proc missed_hold_options {} {
    return {-hold_missed_only}
}

# Let the repairs give slack beyond their target to area, or keep it
proc spend_slack_on_area {on} {
    set_opt_config -spend_slack $on
}
