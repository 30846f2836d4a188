# ECO edits and routing around held nets

# Join an instance's pin to a net; a net or instance kept from optimization, such as a leaf of the scan
# enable tree or a spare cell, takes its new pin all the same, and keeps its mark
proc connect_pin {block name pin net_name} {
    set inst [$block findInst $name]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    $iterm connect $net
    $net setDoNotTouch $kept
    $inst setDoNotTouch $inst_kept
}

# Every net but the touched ones becomes special wiring of its own shapes, so that the router neither moves nor
# reroutes it; the touched nets are then routed, and the scratch layout is written for the splice
proc route_around_held {block touched out} {
    global cfg
    set keep [dict create]
    foreach net $touched {
        dict set keep [$net getName] 1
    }
    set held 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "eco: held $held nets; routing [llength $touched]"
    set handle [open $out/touched.txt w]
    foreach net $touched {
        puts $handle [$net getName]
    }
    close $handle

    # Route the touched nets around the held ones
    set_routing_layers -signal $cfg(route.min_layer)-$cfg(route.max_layer) -clock [join $cfg(route.clock_layers) -]
    global_route -verbose
    detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $cfg(route.droute_end_iter) -verbose 1 -no_timing
    write_def $out/routed_scratch.def
    puts "eco: wrote $out/routed_scratch.def"
}
