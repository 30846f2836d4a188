# Copy of a routed database with one spare cell's mark cleared

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# Clear the named cell, or the first spare flop, which is the mark that the route stage adds
set name [expr {[info exists ::env(SPARE_CELL)] ? $::env(SPARE_CELL) : ""}]
if {$name eq ""} {
    set flops [lsort -dictionary [lmap inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        $inst getName
    }]]
    if {![llength $flops]} {
        error "spare marks: no spare flop in $::env(SPARE_DB)"
    }
    set name [lindex $flops 0]
}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "spare marks: no cell $name in $::env(SPARE_DB)"
}
$inst setDoNotTouch 0
write_db $::env(SPARE_COPY)
puts "spare marks: $name unmarked in $::env(SPARE_COPY)"
