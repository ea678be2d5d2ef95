# BMRX hand-off database read-back

read_db $::env(HANDOFF_DIR)/bmrx.odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "handoff: bmrx.odb has %d instances, %d nets and %d pins, die %.3f by %.3f um" \
    [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
