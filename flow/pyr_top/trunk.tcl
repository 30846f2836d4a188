# Clock trunk and H of the top

# Points at steps of the given length along an L from one point to another, the last at the end
proc path_points {x1 y1 x2 y2 step first} {
    set legs [list [list $x1 $y1 $x2 $y1] [list $x2 $y1 $x2 $y2]]
    if {$first eq "vertical"} {
        set legs [list [list $x1 $y1 $x1 $y2] [list $x1 $y2 $x2 $y2]]
    }
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$index == $count ? $length : $index * $step}]
        foreach leg $legs {
            lassign $leg ax ay bx by
            set span [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$along <= $span} {
                set fraction [expr {$span ? double($along) / $span : 0}]
                lappend points [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
                break
            }
            set along [expr {$along - $span}]
        }
    }
    return $points
}

# Chain buffers at the points from a net, and return the last buffer's net
proc buffer_chain {block net points master prefix} {
    set previous $net
    set index 0
    foreach point $points {
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        set next [odb::dbNet_create $block clknet_${prefix}_$index]
        $next setSigType CLOCK
        [$inst findITerm A] connect $previous
        [$inst findITerm Y] connect $next
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        set previous $next
        incr index
    }
    return $previous
}

# Buffers along the south band to the strip's centre line, then up it to the drive point at the die centre
proc build_trunk {block clock buffer spacing} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set box [[$block findBTerm $clock] getBBox]
    set start_x [expr {[$box xMax] + round(2 * $dbu)}]
    set band_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Move the clock's loads to the drive point, then chain the buffers from the port
    set net [$block findNet $clock]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""]
    set points [path_points $start_x $band_y $centre_x $centre_y [expr {round($spacing * $dbu)}] horizontal]
    set master [[ord::get_db] findMaster $buffer]
    set drive [buffer_chain $block $net $points $master clock_trunk]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $drive
    }
    puts "clock: trunk of [llength $points] $buffer from $clock to ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um, [llength $loads] loads at its end"
    return $drive
}

# From the drive point, a buffered branch of the H to each block's clock pin, up or down the centre line first
proc build_h {block drive master_name pin buffer spacing} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set source [[lindex [lmap iterm [$drive getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] 0] getInst]
    lassign [$source getLocation] x0 y0
    set branch 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set iterm [$inst findITerm $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set points [path_points $x0 $y0 $x $y [expr {round($spacing * $dbu)}] vertical]
        # The last buffer stands short of the pin, outside the block
        set inside [expr {$x < $x0 ? 3 : -3}]
        lset points end [list [expr {$x + round($inside * $dbu)}] $y]
        $iterm disconnect
        $iterm connect [buffer_chain $block $drive $points $master clock_h${branch}]
        puts "clock: branch $branch of [llength $points] $buffer to [$inst getName]/$pin"
        incr branch
    }
}
