# Abstracts read back

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(HANDOFF_LEFS) {
    if {[catch {read_lef $lef} message]} {
        puts "read_back: FAIL $lef does not load: $message"
        exit 1
    }
}

# Check that every level is a block with signal pins and both supplies
foreach design $::env(HANDOFF_DESIGNS) {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        puts "read_back: FAIL no macro $design in $::env(HANDOFF_LEFS)"
        exit 1
    }
    set signals 0
    set supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies [$term getName]
        } else {
            incr signals
        }
    }
    if {[$master getType] ne "BLOCK" || !$signals || [lsort $supplies] ne {VDD VSS}} {
        puts "read_back: FAIL $design is a [$master getType] with $signals signal pins and the supplies {$supplies}"
        exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "read_back: LEF macro %s, %.3f x %.3f um, %d signal pins, supplies %s" $design \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $signals [join $supplies " and "]]
}
