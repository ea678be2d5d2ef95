# Netlist of a placed DEF

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write the netlist
write_verilog $::env(NETLIST_OUTPUT)
puts "write_netlist: wrote $::env(NETLIST_OUTPUT) from $::env(NETLIST_DEF)"
