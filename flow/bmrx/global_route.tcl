# BMRX global route

source flow/lib/stage.tcl
source flow/lib/threshold.tcl
load_stage_corners clock
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Route globally and look at the congestion
global_route -congestion_report_file $build/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing global_route_first

# Repair drive, setup and hold on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Bound the SLVT share
restore_lvt
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# Report
estimate_parasitics -global_routing
report_corner_timing global_route
report_slvt_share global_route
report_design_area
save_stage global_route
