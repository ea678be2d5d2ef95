# BMRX timing ECO on the routed layout

source flow/lib/stage.tcl
source flow/lib/threshold.tcl
source $::env(ROUTER_HOOKS)
load_stage_corners final
spend_slack_on_area 0
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Time on the sign-off parasitics
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_corner_timing eco_before

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair drive, setup and hold on the routed layout
remove_fillers
global_route -start_incremental

# Repair drive with scan_en free
# Case analysis holds the scan enable tree constant, which hides its slew
# from repair, while the sign-off still judges it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold
# Hold repair pads no end that meets its margin, since the ECO already times
# on the sign-off's parasitics. A delay cell that padded such an end, at the
# far end of a long net, once cost a macro write path 25 ps of setup.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN) {*}[missed_hold_options]

# Bound the SLVT share, then repair setup again
# Cells of one path can go back to LVT in one batch, each with slack to
# spare, and together miss setup by 35 ps, as one slice to hub path did.
restore_lvt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Speed the registers of paths that still miss
# Repair leaves the registers as they are, since the scan flops are barred
# from it. The slicer paths from the statistics thresholds can miss by a few
# picoseconds with every gate between already SLVT, so each register at
# either end of a path still under the margin takes the SLVT flop of its kind.
foreach end [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} continue
        set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
        if {![regexp {^(SDFH[^_]*)_ASAP7_75t_[LR]$} $master -> kind]} continue
        replace_cell $cell ${kind}_ASAP7_75t_SL
        puts "eco: register [get_full_name $cell] from $master to ${kind}_ASAP7_75t_SL"
    }
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN) {*}[missed_hold_options]

# Repair hold in scan shift
# The first mode that is set takes the place of the functional one and drops
# its constraints, so the shift constraints are read alone.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
report_corner_timing eco_shift_before
repair_hold $::env(ECO_HOLD_MARGIN) {*}[missed_hold_options]
report_corner_timing eco_shift
detailed_placement

# Take the wires off every net whose pins changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the database, DEF and netlist before extraction
save_stage eco
write_verilog $build/eco.v
puts "stage: wrote $build/eco.v"

# Report
report_slvt_share eco
