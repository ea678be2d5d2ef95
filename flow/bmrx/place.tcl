# BMRX placement

source flow/lib/stage.tcl
source $::env(ROUTER_HOOKS)
load_stage grid

# Hold the units to their regions
source flow/bmrx/regions.tcl

# Spend slack beyond the target on area
# The setting stays in the database, so the clock tree and global route
# repairs spend it too, and the ECO takes it back.
spend_slack_on_area 1

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) \
    -keep_resize_below_overflow $::env(GPL_KEEP_OVERFLOW)

# Add the spare groups, fixed on their grid
source flow/bmrx/spares.tcl

# Stitch the chains by location
source flow/bmrx/scan_chains.tcl

# Buffer the ports, now that the scan ports are wired
# scan_en is under case analysis, which buffer_ports passes over.
buffer_ports -inputs -outputs
insert_buffer -net [[$block findBTerm scan_en] getNet] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_enable_port -net_name scan_enable_buffered

# Repair drive and setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement

# Report
report_stage_timing place
report_design_area
save_stage place
