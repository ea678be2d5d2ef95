# BMRX release 2.2, TRACK_HOLD on the routed layout of release 2.1

source flow/lib/stage.tcl
source $::env(ROUTER_HOOKS)
read_corner_libraries
read_db $::env(TRACK_HOLD_START)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "track_hold: loaded $::env(TRACK_HOLD_START), [llength [$block getInsts]] instances"

# Note each net's wiring before the edits
set wires_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires_before [$net getName] [$wire getLength]
    }
}

# Clock leaves of the new sinks, from the plan's table of pins
set leaves {}
set table [open $::env(TRACK_HOLD_PINS)]
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 2] eq "clock"} {
        lappend leaves [lindex $fields 3]
    }
}
close $table
if {[llength $leaves] != 2} {
    error "track_hold: [llength $leaves] clock leaves in $::env(TRACK_HOLD_PINS)"
}

# Clock pins of the registers at a port, through buffers and inverters
proc port_registers {net direction} {
    set found {}
    if {$direction eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found [get_pins [$inst getName]/CLK]
            } elseif {[llength [$inst getITerms]] <= 4 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set found [concat $found [port_registers [[$inst findITerm Y] getNet] INPUT]]
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found [get_pins [$inst getName]/CLK]
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [port_registers [[$inst findITerm A] getNet] OUTPUT]
        }
    }
    return $found
}

# Clock arrival with the new sinks, timed before detailed routing
# Global routing gives the new sinks' wires, so both sides are timed on its
# estimate at the slow corner: the chosen leaves' sinks, the spread of all
# core_clk register and macro clock pins, and the port registers' distance
# from their mean.
proc report_clock_arrival {name} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set out [open $::build/track_hold_${name}_clock.tsv w]
    puts $out "leaf\tpin\tslow_ps\tfast_ps"
    foreach leaf $::leaves {
        foreach iterm [[$::block findNet $leaf] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            puts $out [format "%s\t%s\t%.1f\t%.1f" $leaf [get_full_name $pin] \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
    close $out
    set arrivals {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[string match cfg_* [$bterm getName]] || [string match dec_* [$bterm getName]]} {
            set ports [concat $ports [port_registers [$bterm getNet] [$bterm getIoType]]]
        }
    }
    set window 0
    foreach pin $ports {
        set distance [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
        if {$distance > $window} {
            set window $distance
        }
    }
    puts [format "track_hold: %s clock, %d core_clk pins, spread %.1f ps from %.1f to %.1f ps, mean %.1f ps, %d port registers within %.1f ps of the mean" \
        $name [llength $arrivals] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $arrivals 0] [lindex $arrivals end] \
        $mean [llength $ports] $window]
}

# Routing statements of the edits
# The plan gives a net's wiring with the stubs of its cut pins taken out,
# statement by statement as the DEF writes them, and the wire is written anew.
proc track_hold_rewire {name statements} {
    dict set ::kept_nets $name $statements
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$statements eq {}} {
        lappend ::changed_nets $name
        return
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        set layer [$::tech findLayer [lindex $statement 0]]
        # Wiring above M4 is written as fixed, so that the router keeps it.
        set type ROUTED
        if {[string match {M[5-9]} [lindex $statement 0]] || [lindex $statement end] in {VIA45 VIA56 VIA67 VIA78 VIA89}} {
            set type FIXED
        }
        $encoder newPath $layer $type
        foreach word [lrange $statement 1 end] {
            if {[llength $word] == 2} {
                $encoder addPoint [lindex $word 0] [lindex $word 1]
            } elseif {[string match VIA* $word]} {
                $encoder addTechVia [$::tech findVia $word]
            } elseif {[lindex $word 0] eq "RECT"} {
                $encoder addRect {*}[lrange $word 1 4]
            } else {
                error "track_hold: unread routing word '$word' of $name"
            }
        }
    }
    $encoder end
    lappend ::changed_nets $name
}

# The incremental session takes the wires off a net whose pins change, so
# every changed net that had wires takes them back before detailed routing.
proc track_hold_keep {name statements} {
    dict set ::kept_nets $name $statements
    lappend ::changed_nets $name
}

proc track_hold_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::changed_nets $name
}

# A used spare and its tie net lose dont_touch for the edit and take it back after routing.
proc track_hold_cut {instance pin} {
    set inst [$::block findInst $instance]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "track_hold: $instance/$pin is on no net"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released_cells $instance
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::released_nets [$net getName]
    }
    lappend ::changed_nets [$net getName]
    $iterm disconnect
}

proc track_hold_connect {instance pin name} {
    set inst [$::block findInst $instance]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released_cells $instance
    }
    set iterm [$inst findITerm $pin]
    set net [$::block findNet $name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
        error "track_hold: no $instance/$pin or net $name"
    }
    if {[$iterm getNet] ne "NULL"} {
        error "track_hold: $instance/$pin is still on [[$iterm getNet] getName]"
    }
    $iterm connect $net
    lappend ::changed_nets $name
}

# Hold every net that the edits do not touch
set changed_nets {}
set kept_nets [dict create]
set released_cells {}
set released_nets {}
global_route -start_incremental
report_clock_arrival before
source $::env(TRACK_HOLD_EDITS)
set changed_nets [lsort -unique $changed_nets]
puts "track_hold: [llength $changed_nets] nets changed"
set held {}
foreach net [$block getNets] {
    if {[lsearch -sorted $changed_nets [$net getName]] < 0} {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
        $net setWireType FIXED
    }
}
puts "track_hold: [llength $held] nets held, with the dont_touch tie nets of the unused spares"

# Keep the new branches on M2 to M4
keep_net_layers [get_nets $changed_nets] M2-M4
global_route -end_incremental

# Take back the wiring that the session took off
# The session takes the wires off every net whose pins change. Each takes
# back its wiring, less the stubs of its cut pins, with the part above M4
# fixed so that the router keeps it.
dict for {name statements} $kept_nets {
    track_hold_rewire $name $statements
}
puts "track_hold: [dict size $kept_nets] nets take back their wiring"
report_clock_arrival after

# Bar new metal from V4 up
# Obstructions over the whole die keep the new branches off the held layers.
# The wiring there is fixed, so the router sees no conflict with it, and the
# obstructions go before the database is written.
set die [$block getDieArea]
set obstructions {}
foreach name {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# Route the new branches
detailed_route -output_drc $build/track_hold_route_drc.rpt -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Check the rules and the wiring without the obstructions
check_route_rules $build/track_hold_drc.rpt
check_route_wiring
# The changed nets' wiring above M4 stays written as fixed.
foreach net [$block getNets] {
    $net setWireType ROUTED
}
foreach net $held {
    $net setDoNotTouch 0
}
foreach name [lsort -unique $released_nets] {
    [$block findNet $name] setDoNotTouch 1
}
foreach name [lsort -unique $released_cells] {
    [$block findInst $name] setDoNotTouch 1
}
puts "track_hold: [llength [lsort -unique $released_cells]] used spares and [llength [lsort -unique $released_nets]] tie nets hold dont_touch again"

# Report the wiring that changed
set out [open $build/track_hold_wires.tsv w]
puts $out "net\tbefore_um\tafter_um"
foreach name $changed_nets {
    set net [$block findNet $name]
    set after 0
    if {[$net getWire] ne "NULL"} {
        set after [[$net getWire] getLength]
    }
    set before 0
    if {[dict exists $wires_before $name]} {
        set before [dict get $wires_before $name]
    }
    puts $out [format "%s\t%.3f\t%.3f" $name [expr {$before / 1000.0}] [expr {$after / 1000.0}]]
}
close $out

# Database, DEF and netlist
write_db $build/track_hold.odb
write_def $build/track_hold.def
write_verilog $build/track_hold.v
puts "track_hold: wrote $build/track_hold.odb, .def and .v"

# View without fill for the floorplan check
# The layout keeps its fill. The floorplan check weighs the placed cells against the core, so it reads a view without it.
remove_fillers
write_def $build/track_hold_unfilled.def
