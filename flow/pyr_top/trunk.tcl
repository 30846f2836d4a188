# Clock trunk from the south-west pin to the die centre

# Buffers along the south band to the strip's centre line, then up it to the drive point at the die centre
proc build_trunk {block clock buffer spacing} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set port [$block findBTerm $clock]
    set box [$port getBBox]
    set start_x [expr {[$box xMax] + round(2 * $dbu)}]
    set band_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Points at equal steps along the path, the last at the drive point
    set step [expr {round($spacing * $dbu)}]
    set east [expr {$centre_x - $start_x}]
    set north [expr {$centre_y - $band_y}]
    set length [expr {$east + $north}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {min($length, $index * $step)}]
        if {$index == $count} {
            set along $length
        }
        if {$along <= $east} {
            lappend points [list [expr {$start_x + $along}] $band_y]
        } else {
            lappend points [list $centre_x [expr {$band_y + $along - $east}]]
        }
    }

    # Move the clock's loads to the drive point, then chain the buffers from the port
    set net [$block findNet $clock]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""]
    set master [[ord::get_db] findMaster $buffer]
    set previous $net
    set index 0
    foreach point $points {
        set inst [odb::dbInst_create $block $master clock_trunk_$index]
        set next [odb::dbNet_create $block clknet_trunk_$index]
        $next setSigType CLOCK
        [$inst findITerm A] connect $previous
        [$inst findITerm Y] connect $next
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
        set previous $next
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    puts "clock: trunk of $index $buffer from $clock to ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um, [llength $loads] loads at its end"
    return $previous
}
