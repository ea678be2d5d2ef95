# BMRX synthesis with gatesyn

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)

# Read the slow libraries, macros last
read_liberty {*}$::env(SLOW_LIB_FILES)
read_lef {*}$::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Bar cells without a scan twin and the platform's barred cells
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the text, in its own polarity
# The sign-off RTL check pairs registers by name, which joined or constant registers defeat.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
link_design

# Keep the clock gates, also those held open
set clock_gates [get_cells -hierarchical -quiet *u_icg]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Constrain
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Map, paying less for a clock that is missed
# The cell area goal binds and the layout repairs close the clock, so area
# counts first. With the balanced goal the netlist moved by 1.8% of its area
# with a change of a few gates, as the clock came within reach or not.
synthesize -goal area

# Write the netlist and reports
write_netlist $results/synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_design_area > $results/synth_area.txt
report_estimate > $results/synth_estimate.txt
write_register_record $results/synth_registers.tsv
report_results
report_design_area
