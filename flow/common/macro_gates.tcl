# Macro clock gates: an SRAM whose clock pin a clock gate drives keeps its gate, which stands beside the macro's
# clock pin; the gate's clock input hangs on the register tree where an ungated SRAM's own buffer does, so that
# the gated macro clock arrives as the ungated one did

# The gate of each such SRAM, moved beside the macro's clock pin and taken off the clock before the tree is built
proc hold_macro_gates {block masters pin} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate [net_driver $net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set clock_pin [$gate findITerm CLK]
        lappend gates [list $gate [$clock_pin getNet] $inst]
        $clock_pin disconnect
    }
    return $gates
}

# Each gate's clock input on a net of the tree the given number of levels above the leaf net nearest to it (one:
# where an ungated SRAM's own buffer would hang), after the tree is built; the gate itself drives the macro's
# clock pin, which loads as much as 40 register clock pins, so it takes the given drive
proc hang_macro_gates {block gates cell levels} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "clock: no cell $cell for the macro clock gates"
    }
    foreach item $gates {
        lassign $item gate root macro
        if {![info exists leaves($root)]} {
            set leaves($root) [leaf_nets $root]
            if {![llength $leaves($root)]} {
                error "clock: no register leaf below [$root getName]"
            }
        }
        lassign [$gate getLocation] x y
        set ranked {}
        foreach leaf $leaves($root) {
            lassign [[net_driver $leaf] getLocation] lx ly
            lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $leaf]
        }
        lassign [lindex [lsort -integer -index 0 $ranked] 0] best_distance best
        # climb from the leaf net by the given number of tree levels
        set parent $best
        for {set level 0} {$level < $levels} {incr level} {
            set above [net_driver $parent]
            if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} break
            set parent [[$above findITerm A] getNet]
        }
        $gate swapMaster $master
        [$gate findITerm CLK] connect $parent
        puts "clock: [$macro getName] behind [$gate getName] ($cell) from [$parent getName], $level levels above its leaf, [format %.1f [expr {$best_distance / 1000.0}]] um from the leaf buffer"
    }
}
