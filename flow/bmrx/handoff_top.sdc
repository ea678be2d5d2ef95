# BMRX hand-off check top

# The top holds only the block, so the block's timing model alone gives each
# arc. The clocks are propagated, because with ideal clocks the timer takes the
# block's own insertion delay back off its arcs.
set clock_period 723.38

# Clocks
create_clock -name core_clk -period $clock_period [get_ports core_clk]
create_clock -name lane0_clk -period $clock_period [get_ports lane0_clk]
create_clock -name lane1_clk -period $clock_period [get_ports lane1_clk]
create_clock -name lane2_clk -period $clock_period [get_ports lane2_clk]
set_clock_groups -asynchronous -group core_clk -group lane0_clk -group lane1_clk -group lane2_clk
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Cell and net variation of the block's own constraints
# The timing model holds nominal delays, so the derate applies to its arcs here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads of the block's own constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Lane inputs against the lane clock pin
foreach lane {0 1 2} {
    set lane_inputs [get_ports "lane${lane}_data\[*\] lane${lane}_valid"]
    set_input_delay -clock lane${lane}_clk -max [expr {$clock_period - 200}] $lane_inputs
    set_input_delay -clock lane${lane}_clk -min 180 $lane_inputs
}

# Decision stream
set_output_delay -clock core_clk -max 290 [get_ports dec_*]
set_output_delay -clock core_clk -min 0 [get_ports dec_*]

# Scan is off
set_case_analysis 0 [get_ports scan_en]
