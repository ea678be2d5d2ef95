# Preamble statistics unit alone

# Times are in ps, the unit of the ASAP7 libraries.
# The unit takes the block's clock without its uncertainty and derates, so
# its slack compares one version of the unit with another and no more.
create_clock -name core_clk -period 723.38 [get_ports clk]

# Scan is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Its ports meet registers and macros of the block, so only paths between
# its own registers are timed here.
