# Scan-enable buffer tree by region

# Split located items {x y object} into groups of at most size, halving along the longer side
proc split_by_region {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]

    # Cut on a multiple of the group size, so that the groups come out full
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set half [expr {(($groups + 1) / 2) * $size}]
    return [concat [split_by_region [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_region [lrange $sorted $half end] $size]]
}

# Collect the pins that a net reaches through buffers, and the buffers on the way
proc enable_cone {net sinks_name buffers_name} {
    upvar $sinks_name sinks $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            enable_cone [[$inst findITerm Y] getNet] sinks buffers
        } else {
            lappend sinks $iterm
        }
    }
}

# Build the tree from the enable port, and hold it against later repair
proc build_enable_tree {block port leaf_master trunk_master leaf_size fanout} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set leaf_cell [[ord::get_db] findMaster $leaf_master]
    set trunk_cell [[ord::get_db] findMaster $trunk_master]

    # Take out the buffers that placement and the port buffering put on the net
    set sinks {}
    set buffers {}
    enable_cone $net sinks buffers
    foreach inst $buffers {
        set branch [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $branch
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    puts "enable tree: $port reaches [llength $sinks] pins; [llength $buffers] buffers taken out"

    # Give the port a trunk buffer at its pin
    set name "${port}_tree_port"
    set port_buffer [odb::dbInst_create $block $trunk_cell $name]
    [$port_buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    [$port_buffer findITerm Y] connect $net
    set box [lindex [$bterm getBPins] 0]
    set box [$box getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED

    # Group the sinks by region, then the buffers of each level, up to one buffer at the centre of all
    set items {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend items [list $x $y $iterm]
    }
    set size $leaf_size
    set cell $leaf_cell
    set level 0
    set buffers 0
    while {[llength $items] > 1} {
        set next {}
        set index 0
        foreach group [split_by_region $items $size] {
            set name "${port}_tree_${level}_${index}"
            set inst [odb::dbInst_create $block $cell $name]
            set branch [odb::dbNet_create $block "${name}_out"]
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item x y iterm
                $iterm connect $branch
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            [$inst findITerm Y] connect $branch
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend next [list $x $y [$inst findITerm A]]
            incr index
            incr buffers
        }
        puts "enable tree: level $level of $port has $index buffers for [llength $items] loads"
        set items $next
        set size $fanout
        set cell $trunk_cell
        incr level
    }
    [lindex $items 0 2] connect $net

    # Hold every buffer and net of the tree, since setup repair after the clock tree removes buffers on it
    foreach inst [$block getInsts] {
        if {[string match "${port}_tree_*" [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
        }
    }
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_nets $port]
    puts "enable tree: $port drives [llength $sinks] pins through $buffers buffers in $level levels"
}
