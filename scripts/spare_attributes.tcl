# Spare cell attributes

# A DEF does not carry dont_touch, so the spare check reads these flags from
# the layout database. Each spare cell and tie net goes on one line.
read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set report [open $::env(SPARE_ATTRIBUTES) w]
puts $report "kind\tname\tmaster\tdont_touch\tstatus"

# Spare cells
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    puts $report "cell\t$name\t[[$inst getMaster] getName]\t[$inst isDoNotTouch]\t[$inst getPlacementStatus]"
    incr cells
}

# Tie nets of the groups
set nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^spare_[0-9]+_[0-9]+_(high|low)$} $name]} continue
    puts $report "net\t$name\t-\t[$net isDoNotTouch]\t-"
    incr nets
}
close $report
puts "spare_attributes: wrote $cells spare cells and $nets tie nets of $::env(SPARE_DATABASE)"
