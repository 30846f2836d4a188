# Timing view read back

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set liberty $::env(HANDOFF_LIBERTY)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
if {[catch {read_liberty $liberty} message]} {
    puts "read_back: FAIL $liberty does not load: $message"
    exit 1
}

# Find the level's cell and its timing arcs
set libraries [get_libs *]
set cells [get_lib_cells -quiet */$design]
if {[llength $libraries] != 1 || [llength $cells] != 1} {
    puts "read_back: FAIL $liberty holds [llength $libraries] libraries and [llength $cells] cells named $design"
    exit 1
}
set cell [lindex $cells 0]
set arcs [llength [$cell timing_arc_sets]]

# List the cell's bit ports and hold them to the abstract's signal pins
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus] || [$port is_bundle]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend ports [[$members next] bus_name] }
        $members finish
    } else {
        lappend ports [$port bus_name]
    }
}
$iterator finish
set pins {}
foreach term [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { lappend pins [$term getName] }
}
set missing {}
foreach pin $pins {
    if {$pin ni $ports} { lappend missing $pin }
}
set extra {}
foreach port $ports {
    if {$port ni $pins} { lappend extra $port }
}
if {!$arcs || [llength $missing] || [llength $extra]} {
    puts "read_back: FAIL $liberty has $arcs arc sets, lacks [llength $missing] pins of the LEF ([lrange $missing 0 2])\
        and has [llength $extra] ports that the LEF lacks ([lrange $extra 0 2])"
    exit 1
}
puts "read_back: Liberty [get_name [lindex $libraries 0]], cell $design, [llength $ports] ports as in the LEF, $arcs arc sets"
