# BMRX clock trees

source flow/lib/stage.tcl
source flow/lib/threshold.tcl
load_stage_corners place

# Estimate clock wires on M5
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the SRAM clock gates off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Each macro's gate hangs on the register tree after
# it is built, with the macro pin left on the gate's output.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: [$inst getName] is not clocked by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    lappend srams $inst
    lappend sram_gates $gate
}
puts "clock: took the gates of [llength $srams] SRAM clock pins off core_clk"

# Find the middle of the hub
set hub_x 0.0
set hub_y 0.0
set hub_count 0
foreach inst [$block getInsts] {
    if {[string first u_hub. [$inst getName]] != 0} continue
    lassign [$inst getLocation] x y
    set hub_x [expr {$hub_x + $x}]
    set hub_y [expr {$hub_y + $y}]
    incr hub_count
}
set hub_x [ord::dbu_to_microns [expr {round($hub_x / $hub_count)}]]
set hub_y [ord::dbu_to_microns [expr {round($hub_y / $hub_count)}]]

# Run the trunk from the southwest pin to a root at the hub
# Each new buffer takes over the loads of the port net, so the root goes in
# first and the repeaters after it, from the hub back to the pin. The trunk
# keeps east of the lane capture strip.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set trunk_points [list \
    [list $hub_x $hub_y] \
    [list [expr {$pin_x + 0.66 * ($hub_x - $pin_x)}] [expr {0.5 * $hub_y}]] \
    [list [expr {$pin_x + 0.33 * ($hub_x - $pin_x)}] [expr {0.15 * $hub_y}]]]
set buffer $::env(CLOCK_ROOT_BUFFER)
foreach point $trunk_points name {clock_root clock_trunk_1 clock_trunk_0} {
    set port_net [[$block findBTerm core_clk] getNet]
    insert_buffer -net [$port_net getName] -buffer_cell $buffer -location $point -buffer_name $name -net_name ${name}_net
    set buffer $::env(CLOCK_BUFFER)
}

# Keep the trunk as placed
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|trunk)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        lassign [$inst getLocation] x y
        puts [format "clock: %s at %.1f %.1f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}
detailed_placement

# Build the register and lane trees
clock_tree_synthesis \
    -root_buf $::env(CLOCK_BUFFER) \
    -buf_list [list BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L $::env(CLOCK_BUFFER) BUFx16f_ASAP7_75t_L] \
    -max_skew $::env(CLOCK_MAX_SKEW)

# Hang each SRAM's gate on the register tree
# The gate takes its clock one level above the branch of the nearest ungated
# leaf and stands below the macro band, which has no rows. A buffer of its own
# after the gate drives the long way up the macro to its pin, which the gate
# alone could not within the macro's transition limit. On the branch itself,
# gate, buffer and that wire put the macro pins up to 400 ps late at SS, over
# the 380 ps insertion limit, and 88 ps of skew from the earliest register.
proc ungated_leaf {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 0 }
        if {[string match clock_root* [$driver getName]]} { return 1 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $leaf_drivers [$net getName]]} {
            dict set leaf_drivers [$net getName] [expr {[ungated_leaf $net] ? [$iterm getInst] : ""}]
        }
    }
}
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
set sram_gate [[ord::get_db] findMaster $::env(CLOCK_SRAM_GATE)]
set clock_buffer [[ord::get_db] findMaster $::env(CLOCK_BUFFER)]
set gate_sources {}
foreach inst $srams gate $sram_gates {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e12
    dict for {name driver} $leaf_drivers {
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $driver
        }
    }
    set branch [[$best findITerm A] getNet]
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} { set branch_driver [$iterm getInst] }
    }
    if {![regexp {^clock_(root|trunk)} [$branch_driver getName]]} {
        set branch [[$branch_driver findITerm A] getNet]
        dict set gate_sources [$branch getName] $branch
    }
    set gated [$pin getNet]
    set below [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 3.0]}]
    [$gate findITerm CLK] connect $branch
    $gate swapMaster $sram_gate
    $gate setLocation $x $below
    $gate setPlacementStatus PLACED
    set name clock_[string map {. _} [lindex [split [$inst getName] .] 0]]
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $below
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s clk by %s after %s on %s, leaf %.1f um away" [$inst getName] $name [$gate getName] [$branch getName] [ord::dbu_to_microns $best_distance]]
}

# Size up the drivers of the gates' nets
# The tree builder sized them for one or two buffers below. The gates and
# their wires would slow them, and with them the registers of that branch.
set clock_drive [$clock_buffer getWidth]
dict for {name net} $gate_sources {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getWidth] < $clock_drive} {
            puts "clock: [$driver getName] from [[$driver getMaster] getName] to $::env(CLOCK_BUFFER) for the gates on $name"
            $driver swapMaster $clock_buffer
        }
    }
}

# Clock the cfg_ready flop from a branch of its own
# The tree builder balances it with the gated registers, a few ps after the
# mean arrival, while the clock plan wants it early like the dec_* flops. Its
# own small buffer on the net above its leaf, where the clock gates take their
# clock, puts it about 10 ps ahead of the mean. The net itself, without the
# buffer, was 31 ps ahead, more than the port registers may be.
set ready_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_burst.ready_flop*} [$inst getName]]} { lappend ready_flops $inst }
}
if {[llength $ready_flops] != 1} { error "clock: found [llength $ready_flops] instances of u_burst.ready_flop" }
set ready [lindex $ready_flops 0]
set ready_pin [$ready findITerm CLK]
set ready_leaf [$ready_pin getNet]
if {![ungated_leaf $ready_leaf]} { error "clock: [$ready getName] is not on an ungated leaf" }
foreach iterm [$ready_leaf getITerms] {
    if {[$iterm isOutputSignal]} { set ready_branch [[[$iterm getInst] findITerm A] getNet] }
}
$ready_pin disconnect
$ready_pin connect $ready_branch
lassign [$ready getLocation] x y
insert_buffer -net [$ready_branch getName] -load_pins [list [$ready getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_ready -net_name clock_ready_net
puts "clock: [$ready getName] clocked by clock_ready on [$ready_branch getName], off [$ready_leaf getName]"

# Clock the configuration input registers from branches of their own
# They share leaves at the far end of their branch, up to 37 ps after the mean
# arrival, beyond the port register window of 5% of the period. Small buffers
# on the net above each leaf, one for every few registers, bring them ahead.
set input_groups {}
foreach inst [$block getInsts] {
    if {![regexp {^u_burst\.(main_word|skid_word|main_valid|skid_valid)} [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![ungated_leaf $leaf]} { error "clock: [$inst getName] is not on an ungated leaf" }
    dict lappend input_groups [$leaf getName] $inst
}
set input_buffers 0
dict for {leaf_name registers} $input_groups {
    set leaf [$block findNet $leaf_name]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set branch [[[$iterm getInst] findITerm A] getNet] }
    }
    set registers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
    for {set first 0} {$first < [llength $registers]} {incr first $::env(CLOCK_PORT_GROUP)} {
        set group [lrange $registers $first [expr {$first + $::env(CLOCK_PORT_GROUP) - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $branch
            lappend pins [$inst getName]/CLK
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        insert_buffer -net [$branch getName] -load_pins $pins -buffer_cell $::env(CLOCK_PORT_BUFFER) \
            -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
            -buffer_name clock_input_$input_buffers -net_name clock_input_${input_buffers}_net
        incr input_buffers
    }
}
puts "clock: [dict size $input_groups] leaves of configuration input registers, $input_buffers buffers on their branches"
detailed_placement

# Keep each SRAM's leaf buffer beside its gate
# Rows below the snapshot macros are short, and legalizing can put the gate
# and its buffer far apart, which leaves the gate alone to drive the wire
# between them. The buffer then moves next to the gate as placed.
foreach inst $srams gate $sram_gates {
    set name clock_[string map {. _} [lindex [split [$inst getName] .] 0]]
    set buffer [$block findInst $name]
    lassign [$gate getLocation] gate_x gate_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set apart [ord::dbu_to_microns [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]]
    if {$apart > $::env(CLOCK_SRAM_GATE_APART)} {
        $buffer setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
        puts [format "clock: %s moved beside %s, %.1f um apart when legalized" $name [$gate getName] $apart]
    }
}
detailed_placement

# Read the constraints again on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_corner_timing clock_built

# Repair drive, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(HOLD_SLACK_MARGIN)

# Bound the SLVT share, then repair setup without SLVT
restore_lvt
bar_slvt
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Legalize
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_skew
report_corner_timing clock
report_slvt_share clock
report_design_area
save_stage clock
