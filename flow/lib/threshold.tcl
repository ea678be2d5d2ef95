# Threshold voltage bound

# Count the logic cells and the SLVT cells among them
# Macros, taps, fill and decap cells are no logic cells.
proc slvt_count {} {
    set cells 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [list $cells $slvt]
}

# Report the SLVT share of the logic cells
proc report_slvt_share {name} {
    lassign [slvt_count] cells slvt
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "threshold: %s SLVT %d of %d cells, %.1f%%, limit %s%%" $name $slvt $cells $share $::env(SLVT_SHARE_LIMIT)]
    return $share
}

# Worst setup slack through the outputs of a cell, in ps
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Cells that keep their threshold, by instance name
proc threshold_kept {inst} {
    if {![info exists ::env(THRESHOLD_KEEP)]} { return 0 }
    foreach pattern $::env(THRESHOLD_KEEP) {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Swap SLVT cells with slack back to LVT, down to the aim
# Batches are small and the slacks are read again between them, because
# cells on one path share its slack.
proc restore_lvt {} {
    set database [ord::get_db]
    set batch 1500
    lassign [slvt_count] cells slvt
    set aim [expr {int($cells * $::env(SLVT_SHARE_AIM) / 100.0)}]
    set swapped 0
    while {$slvt > $aim} {
        set ranked {}
        foreach inst [$::block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match *_SL $name] || [threshold_kept $inst]} continue
            set slack [cell_slack $inst]
            if {$slack < $::env(SLVT_SLACK_MARGIN)} continue
            set twin [$database findMaster [string range $name 0 end-2]L]
            if {$twin eq "NULL"} continue
            lappend ranked [list $slack $inst $twin]
        }
        if {![llength $ranked]} break
        set count [expr {min($batch, $slvt - $aim, [llength $ranked])}]
        foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - 1}]] {
            [lindex $item 1] swapMaster [lindex $item 2]
        }
        incr swapped $count
        incr slvt -$count
    }
    puts "threshold: swapped $swapped SLVT cells back to LVT"
}

# Bar SLVT cells from later repairs
proc bar_slvt {} {
    set_dont_use [get_lib_cells */*_SL]
    puts "threshold: SLVT cells barred from repair"
}
