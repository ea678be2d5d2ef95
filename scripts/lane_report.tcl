# BMRX lane capture report

# Read the signed layout at one corner
set corner $::env(LANE_CORNER)
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(LANE_DEF)
puts "lane_report: read $::env(LANE_DEF) at $corner"

# Constrain the functional mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Annotate the sign-off extraction of this corner
read_spef $::env(LANE_SPEF)
report_parasitic_annotation
puts "lane_report: read $::env(LANE_SPEF)"

# Time both sides, which also fills the clock arrivals
report_worst_slack -max
report_worst_slack -min

# Early and late arrival of the rising clock edge at a clock pin, in ps
proc clock_arrival {pin clock} {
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

# Worst path into a data pin, as slack in ps, startpoint and clocks
proc worst_path {pin side} {
    set ends [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return [list missing - - -]
    }
    set end [lindex $ends 0]
    return [list [format %.2f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] \
        [get_name [get_property $end startpoint_clock]] \
        [get_name [get_property $end endpoint_clock]]]
}

# Write every capture flop of each lane
# The flops are found by their register names, so that a lost or renamed flop shows as a missing row.
set out [open $::env(LANE_REPORT).part w]
puts $out "# BMRX lane capture report, written by scripts/lane_report.tcl"
puts $out "corner\t$corner"
puts $out "layout\t$::env(LANE_DEF)"
puts $out "parasitics\t$::env(LANE_SPEF)"
puts $out [join {flop lane_clock early_ps late_ps setup_ps setup_start setup_launch setup_capture hold_ps hold_start hold_launch hold_capture} \t]
set count 0
foreach lane {0 1 2} {
    set clock lane${lane}_clk
    foreach flop [get_cells -quiet "u_lane${lane}.capture_*"] {
        set name [get_full_name $flop]
        set arrival [clock_arrival [get_pins $name/CLK] $clock]
        set early [expr {[dict exists $arrival min] ? [format %.2f [dict get $arrival min]] : "missing"}]
        set late [expr {[dict exists $arrival max] ? [format %.2f [dict get $arrival max]] : "missing"}]
        set data [get_pins $name/D]
        puts $out [join [concat [list $name $clock $early $late] [worst_path $data max] [worst_path $data min]] \t]
        incr count
    }
}
close $out
file rename -force $::env(LANE_REPORT).part $::env(LANE_REPORT)
puts "lane_report: wrote $count capture flops to $::env(LANE_REPORT)"
