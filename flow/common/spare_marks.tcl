# Dont-touch marks of the spare cells

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# List every spare cell and tie net with its mark
set lines {}
set unmarked 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend lines [join [list cell [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]] \t]
    incr unmarked [expr {![$inst isDoNotTouch]}]
}
set cells [llength $lines]
foreach net [$block getNets] {
    if {![string match spare_*_tie [$net getName]]} continue
    lappend lines [join [list net [$net getName] - [$net isDoNotTouch]] \t]
    incr unmarked [expr {![$net isDoNotTouch]}]
}

set handle [open $::env(SPARE_MARKS) w]
puts $handle [join {type name master marked} \t]
foreach line [lsort -dictionary $lines] {
    puts $handle $line
}
close $handle
puts "spare marks: $cells cells and [expr {[llength $lines] - $cells}] tie nets of $::env(SPARE_DB), $unmarked unmarked, listed in $::env(SPARE_MARKS)"
