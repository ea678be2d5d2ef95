# Unit synthesis with gatesyn

set_thread_count $::env(NUM_CORES)
set results $::env(UNIT_RESULTS_DIR)

# Read the slow libraries, macros last
read_liberty {*}$::env(SLOW_LIB_FILES)
read_lef {*}$::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Settings of the block's synthesis
set_dont_use $::env(DONT_USE_CELLS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the unit
read_rtl -top $::env(UNIT_TOP) {*}$::env(UNIT_FILES)
link_design

# Keep the clock gates
set clock_gates [get_cells -hierarchical -quiet *u_icg]
puts "unit synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constrain and map
read_sdc $::env(UNIT_SDC)
synthesize

# Write the netlist and reports
write_netlist $results/unit.v
report_results > $results/results.txt
report_design_area > $results/area.txt
report_cell_usage > $results/cells.txt
report_estimate > $results/estimate.txt
write_register_record $results/registers.tsv
