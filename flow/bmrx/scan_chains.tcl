# BMRX scan chains by location

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Sort flops along rows of alternating direction
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Order flops by clock gate, each gate's flops along rows
# Neighbours under different gates were most of the shift hold repair, since
# the tree builder balances gated and free branches only coarsely. The gates
# follow each other by the serpentine order of their flops' middle.
proc gate_order {flops band} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set row [expr {int($sum_y / $count / $band)}]
        set along [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
        lappend keyed [list $row $along $net]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $item 2]] $band]
    }
    puts "scan: [llength $flops] flops under [dict size $groups] clock nets"
    return $ordered
}

# Remove a net that nothing reads, with the ties and buffers that drive only it
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            error "scan: [$net getName] is driven by [$inst getName], no tie or buffer"
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unread $input
    }
}

# Wire one chain from its scan input to its scan output
proc stitch {chain flops} {
    set input [$::block findBTerm "scan_in\[$chain\]"]
    set output [$::block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block "[$inst getName].scan_out"]
            [$inst findITerm QN] connect $net
        }
    }

    # Take the output off its constant
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL"} {
        remove_unread $tied
    }
    $output connect $net
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match "$::env(SCAN_FLOP)x*" [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $source $inst
}

# Stitch the core chains, then one chain a lane
set band [ord::microns_to_dbu 10.8]
dict for {source flops} $domains {
    if {$source eq "core_clk"} {
        set chains {}
        for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} { lappend chains $chain }
    } elseif {[regexp {^lane([0-9])_clk$} $source -> lane]} {
        set chains [list [expr {$::env(SCAN_CORE_CHAINS) + $lane}]]
    } else {
        error "scan: flops clocked from $source"
    }
    set ordered [gate_order $flops $band]
    set count [llength $chains]
    set total [llength $ordered]
    foreach chain $chains index [lsearch -all $chains *] {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        stitch $chain [lrange $ordered $first $last]
        puts "scan: chain $chain in $source holds [expr {$last - $first + 1}] flops"
    }
}
