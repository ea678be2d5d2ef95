# BMRX fill and final views

source flow/lib/stage.tcl
source flow/lib/threshold.tcl
load_stage_corners route

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement

# Connect the supplies of every cell, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the database, DEF and netlist before extraction
# extract_parasitics drops the router's patches from the database.
save_stage final
write_verilog $build/final.v
puts "stage: wrote $build/final.v"

# Report on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_timing final
report_clock_skew
report_slvt_share final
report_design_area
