# Stage checks

# Read constraints and stop on any object that they name and the design lacks
proc read_constraints {sdc} {
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    set misses [regexp -all -inline -line {^.*not found.*$} $text]
    if {[llength $misses]} {
        error "checks: [llength $misses] constraints in $sdc match nothing: [lindex $misses 0]"
    }
    puts "checks: every object named in $sdc was found"

    # Stages that time under the router's aim set it once the constraints are in
    if {[info exists ::env(AIM_HOOK)] && $::env(AIM_HOOK) ne ""} {
        uplevel #0 [list source $::env(AIM_HOOK)]
    }
}

# Stop on endpoints that no constraint times
proc check_endpoints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    if {[string trim $text] ne ""} {
        puts $text
        error "checks: unconstrained endpoints"
    }
    puts "checks: no unconstrained endpoint"
}

# Macros lie inside the core, fixed, on the grid and apart
proc check_macros {block} {
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name lies outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "checks: macro $name is not fixed"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            error "checks: macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                error "checks: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "checks: [llength $boxes] macros inside the core, fixed, on grid and apart"
}

# Every supply pin is on its net, and each net's grid is whole
proc check_supplies {block nets stage} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 5} {
                    puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open} {
        error "checks: $open supply pins unconnected"
    }
    foreach net $nets {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "checks: supply pins connected, grids of [join $nets {, }] whole"
}
