# SRAM clock pins on the register tree

# Nets of the ungated tree below a net that drive register clock pins, with their drivers
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Drive each SRAM clock pin by a buffer of its own beside the nearest leaf buffer of the tree it came from.
# The pin loads as much as 40 register clock pins, so on the leaf net itself it would arrive late.
proc hang_srams {block srams buffer} {
    set master [[ord::get_db] findMaster $buffer]
    set count 0
    foreach item $srams {
        lassign $item inst root
        if {![info exists leaves($root)]} {
            set leaves($root) [leaf_nets $root]
            if {![llength $leaves($root)]} {
                error "clock: no register leaf below [$root getName]"
            }
        }
        set pin [$inst findITerm $::cfg(clock.sram_clock_pin)]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves($root) {
            lassign [[net_driver $leaf] getLocation] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set leaf_buffer [net_driver $best]
        set parent [[$leaf_buffer findITerm A] getNet]
        set driver [odb::dbInst_create $block $master clock_sram_$count]
        set net [odb::dbNet_create $block clknet_sram_$count]
        $net setSigType CLOCK
        [$driver findITerm A] connect $parent
        [$driver findITerm Y] connect $net
        $pin connect $net
        lassign [$leaf_buffer getLocation] lx ly
        $driver setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
        $driver setPlacementStatus PLACED
        incr count
        puts "clock: [$inst getName] by [$driver getName] from [$parent getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the leaf buffer"
    }
}
