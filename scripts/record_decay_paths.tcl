# BMRX endpoint slack report

# One layout, corner and mode
# The slow corner is judged for setup and the fast corner for hold.
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
set constraints [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]

# Read the signed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(PATHS_MACRO_LEF)] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(PATHS_DEF)
puts "record_decay_paths: read $::env(PATHS_DEF) at $corner in $mode"

# Constrain the mode with the built tree
set ::clock_tree_built 1
read_sdc $constraints

# Annotate the sign-off extraction of this corner
read_spef $::env(PATHS_SPEF)
report_parasitic_annotation
puts "record_decay_paths: read $::env(PATHS_SPEF)"

# Worst path with its fields
report_worst_slack -$side
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 2 > $::env(PATHS_PATH_REPORT).part
file rename -force $::env(PATHS_PATH_REPORT).part $::env(PATHS_PATH_REPORT)

# Cells of a path's data part
# The points begin at the startpoint's output, so the launch clock tree stays out.
proc path_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set slash [string last / $pin]
        if {$slash < 0} {
            continue
        }
        set cell [string range $pin 0 [expr {$slash - 1}]]
        if {$cell ne [lindex $cells end]} {
            lappend cells $cell
        }
    }
    return $cells
}

# Clock name, or a dash for an unclocked end
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

# Worst path of every timed endpoint
# An endpoint may end paths of more than one group, so only its worst path is kept.
set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
set worst [dict create]
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
        continue
    }
    dict set worst $endpoint [list $slack \
        [get_full_name [get_property $end startpoint]] \
        [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]] \
        [join [path_cells $end]]]
}

# Write the table
# The last line gives the count of endpoints, so that a cut file can't pass.
set out [open $::env(PATHS_REPORT).part w]
puts $out "# BMRX endpoint slack, written by scripts/record_decay_paths.tcl"
puts $out "layout\t$::env(PATHS_DEF)"
puts $out "parasitics\t$::env(PATHS_SPEF)"
puts $out "corner\t$corner"
puts $out "mode\t$mode"
puts $out "check\t$check"
puts $out [join {endpoint slack_ps startpoint launch capture cells} \t]
dict for {endpoint row} $worst {
    puts $out [join [concat [list $endpoint [format %.3f [lindex $row 0]]] [lrange $row 1 end]] \t]
}
puts $out "endpoints\t[dict size $worst]"
close $out
file rename -force $::env(PATHS_REPORT).part $::env(PATHS_REPORT)
puts "record_decay_paths: wrote [dict size $worst] endpoints to $::env(PATHS_REPORT)"
