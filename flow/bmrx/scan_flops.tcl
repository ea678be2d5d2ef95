# BMRX scan flops

# Swap each plain flop for its scan twin
# The stages of each reset_sync and sync_2ff, and the third stage of the core
# reset, stay plain, since no chain may pass through a synchronizer.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_pattern "^$::env(SCAN_PLAIN_FLOP)(x\[0-9\]+_ASAP7_75t_\[A-Z\]+)\$"
set database [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp $plain_pattern [[$inst getMaster] getName] -> size]} continue
    set name [$inst getName]
    if {[regexp {(first|second|third)_stage} $name]} {
        incr kept
        continue
    }

    # Note the connections, then put the twin in its place
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$database findMaster $::env(SCAN_FLOP)$size] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }

    # Enable shifting from scan_en
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops, kept $kept synchronizer stages plain"
