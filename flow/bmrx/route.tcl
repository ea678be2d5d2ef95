# BMRX detailed route

source flow/lib/stage.tcl
source flow/lib/threshold.tcl
load_stage_corners global_route
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Route on the guides of the global route
global_route
detailed_route \
    -output_drc $build/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# Report
report_slvt_share route
save_stage route
