# BMRX clocks and shared constraints

# Times are in ps and loads in fF, the units of the ASAP7 libraries.
# The mode file sets clock_period before it sources this file.

# Core clock
create_clock -name core_clk -period $clock_period [get_ports core_clk]

# Lane clocks
create_clock -name lane0_clk -period $clock_period [get_ports lane0_clk]
create_clock -name lane1_clk -period $clock_period [get_ports lane1_clk]
create_clock -name lane2_clk -period $clock_period [get_ports lane2_clk]

# Uncertainty
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Cell and net variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Crossing bound
# The four clocks are asynchronous in both modes. Every crossing and every
# reset is bounded to one core period of the functional mode (Witherod-BMRX
# specification, Crossings), and hold has no meaning across them.
set crossing_bound 723.38

# Lane 0 Gray pointer and FIFO words into core_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lane0_clk] -to [get_clocks core_clk]
# Lane 0 crossing has no common edge for hold
set_false_path -hold -from [get_clocks lane0_clk] -to [get_clocks core_clk]

# Lane 1 Gray pointer and FIFO words into core_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lane1_clk] -to [get_clocks core_clk]
# Lane 1 crossing has no common edge for hold
set_false_path -hold -from [get_clocks lane1_clk] -to [get_clocks core_clk]

# Lane 2 Gray pointer and FIFO words into core_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lane2_clk] -to [get_clocks core_clk]
# Lane 2 crossing has no common edge for hold
set_false_path -hold -from [get_clocks lane2_clk] -to [get_clocks core_clk]

# Asynchronous resets
set resets [get_ports {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n}]
# Each reset is taken as data by a reset_sync in every domain that it clears
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# A reset port has no clock edge to hold against
set_false_path -hold -from $resets
