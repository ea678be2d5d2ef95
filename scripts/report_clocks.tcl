# BMRX clock and lane capture report

# Read the layout at one corner
set corner $::env(CLOCK_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(CLOCK_DEF)
puts "report_clocks: read $::env(CLOCK_DEF) at the $corner corner"

# Constrain the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
# The timer takes the extracted wires only through a SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CLOCK_REPORT).spef
read_spef $::env(CLOCK_REPORT).spef
puts "report_clocks: extracted"

# Time both sides, which also fills the clock arrivals
report_worst_slack -max
report_worst_slack -min

# Early and late latency of a rising edge at a clock pin, in ps
proc pin_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [\^v](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                dict set found $side [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    return $found
}

# Write the latency of every register and macro clock pin
# Clock gates are no sinks of the tree. The macro pins, behind their own
# gates, are sinks like the registers.
set out [open $::env(CLOCK_REPORT).part w]
puts $out "# BMRX clock report, written by scripts/report_clocks.tcl"
puts $out "kind\tcorner\tclock\tpin\tearly_ps\tlate_ps\tsetup_ps\thold_ps"
set count 0
foreach clock {core_clk lane0_clk lane1_clk lane2_clk} {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master]} continue
        set kind [expr {$master eq $::env(MACRO_NAME) ? "macro" : "latency"}]
        set latency [pin_latency $pin $clock]
        if {![dict exists $latency min] || ![dict exists $latency max]} {
            puts $out "$kind\t$corner\t$clock\t[get_full_name $pin]\tmissing\tmissing\t-\t-"
            continue
        }
        puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t-\t-" $kind $corner $clock [get_full_name $pin] [dict get $latency min] [dict get $latency max]]
        incr count
    }
}

# Write the slack of every lane capture flop against the pin window
foreach lane {0 1 2} {
    foreach pin [get_pins "u_lane${lane}.capture_*/D"] {
        set clock_pin [get_pins [string range [get_full_name $pin] 0 end-2]/CLK]
        set latency [pin_latency $clock_pin lane${lane}_clk]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $out [format "capture\t%s\tlane%d_clk\t%s\t%.2f\t%.2f\t%s\t%s" $corner $lane [get_full_name $pin] \
            [dict get $latency min] [dict get $latency max] $setup $hold]
    }
}
close $out
file rename -force $::env(CLOCK_REPORT).part $::env(CLOCK_REPORT)
puts "report_clocks: wrote $count register and macro latencies to $::env(CLOCK_REPORT)"
