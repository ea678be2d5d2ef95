# BMRX functional mode

# Clocks at 1.3824 GHz
set clock_period 723.38
source constraints/bmrx_common.sdc

# Scan is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Configuration stream from the MAC
set configuration_inputs [get_ports {cfg_data[*] cfg_valid cfg_first cfg_last}]
set_input_delay {*}$core_outside -max 390 $configuration_inputs
set_input_delay {*}$core_outside -min 0 $configuration_inputs
set_output_delay {*}$core_outside -max 390 [get_ports cfg_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_ready]

# Decision stream to the framer
set decision_outputs [get_ports dec_*]
set_output_delay {*}$core_outside -max 290 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# Lane inputs against the lane clock pin
# Data and valid are held from 200 ps before to 180 ps after each edge.
foreach lane {0 1 2} {
    set lane_inputs [get_ports "lane${lane}_data\[*\] lane${lane}_valid"]
    set_input_delay -clock lane${lane}_clk -max [expr {$clock_period - 200}] $lane_inputs
    set_input_delay -clock lane${lane}_clk -min 180 $lane_inputs
}

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# Scan ports carry nothing while scan_en is held low, so they have no budget and only the crossing bound
set_max_delay -ignore_clock_latency $crossing_bound -from $scan_inputs
# Idle scan inputs have no edge to hold against
set_false_path -hold -from $scan_inputs
# Idle scan outputs are bounded like the scan inputs
set_max_delay -ignore_clock_latency $crossing_bound -to $scan_outputs
# Idle scan outputs have no edge to hold against
set_false_path -hold -to $scan_outputs
