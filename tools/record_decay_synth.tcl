# BMRX record decay synthesis with gatesyn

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

# Keep the live bins that the record reads
# The ECO cuts its cone at these nets, which the signed layout also has.
set live_bins [get_nets -hierarchical *histogram_next*]
puts "synthesis: [llength $live_bins] live bin nets kept"
set_dont_touch $live_bins

# Constrain
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Map
synthesize

# Write the netlist and reports
write_netlist $results/synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_design_area > $results/synth_area.txt
report_estimate > $results/synth_estimate.txt
write_register_record $results/synth_registers.tsv
report_results
report_design_area
