# Record decay cone resynthesis with gatesyn

set_thread_count $::env(NUM_CORES)

# Read the slow libraries
read_liberty {*}$::env(SLOW_LIB_FILES)
read_lef {*}$::env(TECH_LEF) {*}$::env(SC_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Build the cone's cells anew, as logic
set_design_rules -rebuild all -same_polarity
read_rtl -top record_decay_cone $::env(RECORD_DECAY_CONE_VERILOG)
link_design

# Budgets from the signed layout, with no port buffers
# The cone's ports are nets inside the block.
set_layout_estimate -no_port_buffers
read_sdc $::env(RECORD_DECAY_BUDGETS)

# Map and write
synthesize
write_netlist $::env(RECORD_DECAY_CONE_NETLIST)
report_results
report_design_area
