# BMRX scan shift mode

# Clocks at 100 MHz
set clock_period 10000
source constraints/bmrx_common.sdc

# Scan chains shift in this mode
set_case_analysis 1 [get_ports scan_en]

# Tester budget of 0 to 4 ns, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Core ports and core chains
set core_inputs [get_ports {cfg_data[*] cfg_valid cfg_first cfg_last scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {cfg_ready dec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Lane ports and lane chains
foreach lane {0 1 2} {
    set lane_outside [at_mean_arrival lane${lane}_clk]
    set chain [expr {8 + $lane}]
    set lane_inputs [get_ports "lane${lane}_data\[*\] lane${lane}_valid scan_in\[$chain\]"]
    set_input_delay {*}$lane_outside -max 4000 $lane_inputs
    set_input_delay {*}$lane_outside -min 0 $lane_inputs
    set_output_delay {*}$lane_outside -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$lane_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
