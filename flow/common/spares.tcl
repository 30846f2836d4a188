# Spare cell groups

namespace eval spare {
    variable segments {}
    variable taken {}
    variable blocked {}
    variable standable {}
    variable centres {}
}

# Take away the part of each interval that the cut covers
proc spare::cut {intervals low high} {
    set kept {}
    foreach interval $intervals {
        lassign $interval x1 x2
        if {$high <= $x1 || $low >= $x2} {
            lappend kept $interval
            continue
        }
        if {$x1 < $low} {
            lappend kept [list $x1 $low]
        }
        if {$high < $x2} {
            lappend kept [list $high $x2]
        }
    }
    return $kept
}

# Enter a box into a map of intervals by row bottom
proc spare::enter {map_name x1 y1 x2 y2} {
    variable base
    variable height
    upvar $map_name map
    set first [expr {max(0, int(floor(double($y1 - $base) / $height)))}]
    set last [expr {int(ceil(double($y2 - $base) / $height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend map [expr {$base + $index * $height}] [list $x1 $x2]
    }
}

# Read the rows, the placed instances and the blockages of the block
proc spare::read_map {block} {
    variable segments {}
    variable taken {}
    variable blocked {}
    variable standable {}
    variable base
    variable height
    variable site
    variable dbu [$block getDbUnitsPerMicron]

    set rows [$block getRows]
    if {![llength $rows]} {
        error "spares: the block has no rows"
    }
    set height [[[lindex $rows 0] getSite] getHeight]
    set site [[[lindex $rows 0] getSite] getWidth]
    set base [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
    foreach row $rows {
        lassign [$row getOrigin] x y
        set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
        dict lappend segments $y [list $x $end $x [$row getOrient]]
    }

    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        enter taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        enter taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        enter blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # Keep the site centres where a logic cell can stand: rows less blockages
    dict for {y row_segments} $segments {
        set places {}
        foreach segment $row_segments {
            lassign $segment x1 x2 origin
            set parts [list [list $x1 $x2]]
            if {[dict exists $blocked $y]} {
                foreach interval [dict get $blocked $y] {
                    set parts [cut $parts {*}$interval]
                }
            }
            foreach part $parts {
                lassign $part a b
                set first [expr {int(ceil(double($a - $origin) / $site))}]
                set last [expr {int(floor(double($b - $origin) / $site)) - 1}]
                if {$first <= $last} {
                    lappend places [list [expr {$origin + ($first + 0.5) * $site}] [expr {$origin + ($last + 0.5) * $site}]]
                }
            }
        }
        if {[llength $places]} {
            dict set standable $y $places
        }
    }
}

# Find the centre of each spare group in the block, the middle of its extent
proc spare::read_centres {block} {
    variable centres {}
    set extents {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        if {[dict exists $extents $group]} {
            lassign [dict get $extents $group] x1 y1 x2 y2
            dict set extents $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set extents $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict for {group extent} $extents {
        lassign $extent x1 y1 x2 y2
        lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $group]
    }
    return [dict size $extents]
}

# List a row's free intervals: inside the clip box if one is given, outside every avoided box
proc spare::free {y clip avoid} {
    variable segments
    variable taken
    variable height
    set free {}
    if {$clip ne ""} {
        lassign $clip clip_x1 clip_y1 clip_x2 clip_y2
        if {$y < $clip_y1 || $y + $height > $clip_y2} {
            return {}
        }
    }
    foreach segment [dict get $segments $y] {
        lassign $segment x1 x2 origin orient
        if {$clip ne ""} {
            set x1 [expr {max($x1, $clip_x1)}]
            set x2 [expr {min($x2, $clip_x2)}]
            if {$x1 >= $x2} continue
        }
        set parts [list [list $x1 $x2]]
        foreach box $avoid {
            lassign $box box_x1 box_y1 box_x2 box_y2
            if {$y < $box_y2 && $y + $height > $box_y1} {
                set parts [cut $parts $box_x1 $box_x2]
            }
        }
        if {[dict exists $taken $y]} {
            foreach interval [dict get $taken $y] {
                set parts [cut $parts {*}$interval]
            }
        }
        foreach part $parts {
            lappend free [list {*}$part $origin $orient]
        }
    }
    return $free
}

# Find the legal slot nearest a target for a cell of this width, further out where the rows near it are full
proc spare::slot {width target_x target_y clip avoid} {
    variable segments
    variable base
    variable height
    variable site
    variable dbu
    foreach window {1 2 4 8 16} {
        set reach [expr {$window * $dbu}]
        set best {}
        set first [expr {int(floor(($target_y - $reach - $base) / $height))}]
        set last [expr {int(ceil(($target_y + $reach - $base) / $height))}]
        for {set index [expr {max(0, $first)}]} {$index <= $last} {incr index} {
            set y [expr {$base + $index * $height}]
            if {![dict exists $segments $y]} continue
            set dy [expr {abs($y + $height / 2.0 - $target_y)}]
            if {$dy > $reach} continue
            foreach part [free $y $clip $avoid] {
                lassign $part a b origin orient
                set low [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
                set high [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
                if {$low > $high} continue
                set want [expr {$origin + round(($target_x - $width / 2.0 - $origin) / $site) * $site}]
                set x [expr {min(max($want, $low), $high)}]
                set dx [expr {abs($x + $width / 2.0 - $target_x)}]
                if {$dx > 4 * $reach} continue
                set cost [expr {$dx + 2 * $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 end]
        }
    }
    return {}
}

# Place one group round a target, tie its inputs and mark its gates; an empty result where it finds no room
proc spare::group {block mix name target_x target_y clip avoid fence_group} {
    variable taken
    variable height
    variable centres
    set saved $taken

    # Find the slots, widest cell first, before any instance is made
    set cells {}
    foreach item [lsort -integer -decreasing -index 3 $mix] {
        lassign $item kind index master width
        set slot [slot $width $target_x $target_y $clip $avoid]
        if {$slot eq ""} {
            set taken $saved
            return {}
        }
        lassign $slot x y orient
        enter taken $x $y [expr {$x + $width}] [expr {$y + $height}]
        lappend cells [list $kind $index $master $x $y $orient]
    }

    # Make the cells, fixed where they stand
    set net [odb::dbNet_create $block ${name}_tie]
    set insts {}
    set x1 Inf
    set y1 Inf
    set x2 -Inf
    set y2 -Inf
    foreach cell $cells {
        lassign $cell kind index master x y orient
        set inst [odb::dbInst_create $block $master ${name}_${kind}_${index}]
        if {$inst eq "NULL"} {
            error "spares: could not make ${name}_${kind}_${index}"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$fence_group ne ""} {
            $fence_group addInst $inst
        }
        lappend insts [list $kind $inst]
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }

    # Tie every input to the group's tie cell, the flop's clock, data, scan input and enable too; outputs stay open
    foreach item $insts {
        lassign $item kind inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT" || ($kind eq $::cfg(spares.tie) && [$mterm getIoType] eq "OUTPUT")} {
                $iterm connect $net
            }
        }
    }
    if {[llength [$net getITerms]] < 2} {
        error "spares: the tie net of $name has no load"
    }

    # Mark the gates and the tie net; the flops are marked in the route stage, once the clock tree is built
    $net setDoNotTouch 1
    foreach item $insts {
        lassign $item kind inst
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }

    lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $name]
    return [list $x1 $y1 $x2 $y2]
}

# Sample the site centres, every micron along each row, that lie farther than the radius from every group
proc spare::uncovered {radius} {
    variable standable
    variable centres
    variable height
    variable dbu
    set left {}
    dict for {y places} $standable {
        set middle [expr {$y + $height / 2.0}]
        set parts $places
        foreach centre $centres {
            lassign $centre x_centre y_centre
            set dy [expr {abs($y_centre - $middle)}]
            if {$dy > $radius} continue
            set half [expr {sqrt($radius * $radius - $dy * $dy)}]
            set parts [cut $parts [expr {$x_centre - $half}] [expr {$x_centre + $half}]]
        }
        foreach part $parts {
            lassign $part a b
            for {set x $a} {$x < $b} {set x [expr {$x + $dbu}]} {
                lappend left [list $x $middle]
            }
            lappend left [list $b $middle]
        }
    }
    return $left
}

# Measure the distance from a point to the nearest group centre
proc spare::nearest {x y} {
    variable centres
    set best Inf
    foreach centre $centres {
        lassign $centre x_centre y_centre
        set best [expr {min($best, hypot($x - $x_centre, $y - $y_centre))}]
    }
    return $best
}

# Find the site farthest from its nearest group centre, row by row on the lower envelope of the squared distances
proc spare::worst {} {
    variable standable
    variable centres
    variable height
    set worst [list -1 0 0]
    dict for {y places} $standable {
        set middle [expr {$y + $height / 2.0}]

        # Squared distance less x squared is a line in x for each group
        set lines [lsort -real -index 0 -decreasing [lmap centre $centres {
            lassign $centre x_centre y_centre
            list [expr {-2.0 * $x_centre}] [expr {$x_centre * $x_centre + ($y_centre - $middle) ** 2}]
        }]]
        set hull {}
        set starts {}
        foreach line $lines {
            lassign $line slope offset
            if {[llength $hull] && [lindex $hull end 0] == $slope} {
                if {[lindex $hull end 1] <= $offset} continue
                set hull [lrange $hull 0 end-1]
                set starts [lrange $starts 0 end-1]
            }
            while {[llength $hull]} {
                lassign [lindex $hull end] last_slope last_offset
                set cross [expr {($offset - $last_offset) / ($last_slope - $slope)}]
                if {[llength $hull] > 1 && $cross <= [lindex $starts end]} {
                    set hull [lrange $hull 0 end-1]
                    set starts [lrange $starts 0 end-1]
                    continue
                }
                break
            }
            lappend starts [expr {[llength $hull] ? $cross : -Inf}]
            lappend hull $line
        }

        # The envelope is a parabola on each piece, so the farthest point is at a piece's end or a row part's end
        foreach part $places {
            lassign $part a b
            set points [list $a $b]
            foreach start [lrange $starts 1 end] {
                if {$start > $a && $start < $b} {
                    lappend points $start
                }
            }
            foreach x $points {
                set piece [expr {max(0, [llength [lmap start $starts { if {$start <= $x} { set start } else continue }]] - 1)}]
                lassign [lindex $hull $piece] slope offset
                set distance [expr {sqrt(max(0.0, $x * $x + $slope * $x + $offset))}]
                if {$distance > [lindex $worst 0]} {
                    set worst [list $distance $x $middle]
                }
            }
        }
    }
    return $worst
}

# Find the standable point nearest the middle of a box, inside it; empty where it holds none
proc spare::inside_point {box} {
    variable standable
    variable height
    lassign $box x1 y1 x2 y2
    set middle_x [expr {($x1 + $x2) / 2.0}]
    set middle_y [expr {($y1 + $y2) / 2.0}]
    set best {}
    dict for {y places} $standable {
        set row_middle [expr {$y + $height / 2.0}]
        if {$row_middle < $y1 || $row_middle > $y2} continue
        foreach part $places {
            lassign $part a b
            set a [expr {max($a, $x1)}]
            set b [expr {min($b, $x2)}]
            if {$a > $b} continue
            set x [expr {min(max($middle_x, $a), $b)}]
            set distance [expr {hypot($x - $middle_x, $row_middle - $middle_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $row_middle]
            }
        }
    }
    return [lrange $best 1 end]
}

# Cut a box into as few tiles as keep each tile's corners within the radius of its middle
proc spare::tiles {box radius} {
    lassign $box x1 y1 x2 y2
    set across [expr {max(1, int(ceil(($y2 - $y1) / (sqrt(2.0) * $radius))))}]
    set tile_height [expr {double($y2 - $y1) / $across}]
    set along [expr {max(1, int(ceil(($x2 - $x1) / (2.0 * sqrt($radius * $radius - ($tile_height / 2.0) ** 2)))))}]
    set tile_width [expr {double($x2 - $x1) / $along}]
    set tiles {}
    for {set row 0} {$row < $across} {incr row} {
        for {set column 0} {$column < $along} {incr column} {
            lappend tiles [list [expr {$x1 + $column * $tile_width}] [expr {$y1 + $row * $tile_height}] \
                [expr {$x1 + ($column + 1) * $tile_width}] [expr {$y1 + ($row + 1) * $tile_height}]]
        }
    }
    return $tiles
}

# Find the fence box and group that hold a point, or empty ones; an inclusive region is no fence
proc spare::fence_at {block x y} {
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [lindex [$region getGroups] 0]]
            }
        }
    }
    return [list {} {}]
}

# Place the level's spare groups before global placement
proc place_spares {block} {
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    set aim [expr {($::cfg(spares.reach) - $::cfg(spares.margin)) * $dbu}]

    # Take each kind's most used master among the block's cells
    set used {}
    foreach inst [$block getInsts] {
        dict incr used [[$inst getMaster] getName]
    }
    set fallbacks {}
    if {[info exists ::cfg(spares.fallbacks)]} {
        foreach pair $::cfg(spares.fallbacks) {
            dict set fallbacks {*}$pair
        }
    }
    set mix {}
    set mix_names {}
    foreach kind $::cfg(spares.kinds) count $::cfg(spares.counts) pattern $::cfg(spares.patterns) {
        set best ""
        set most 0
        dict for {name uses} $used {
            if {![regexp -- $pattern $name]} continue
            if {$uses > $most || ($uses == $most && [string compare $name $best] > 0)} {
                set best $name
                set most $uses
            }
        }

        # Release 1.2 took its masters from routed layouts; before placement some kinds have no cell yet
        if {$best eq "" && [dict exists $fallbacks $kind]} {
            set best [dict get $fallbacks $kind]
            puts "spares: no cell of the block is a $kind, so the group takes $best"
        }
        set master [expr {$best eq "" ? "NULL" : [$db findMaster $best]}]
        if {$master eq "NULL"} {
            error "spares: no master for kind $kind ($pattern)"
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend mix [list $kind $index $master [$master getWidth]]
        }
        lappend mix_names "$count $best"
    }
    puts "spares: a group holds [llength $mix] cells: [join $mix_names {, }]"

    spare::read_map $block
    spare::read_centres $block
    set fences {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set count 0
    set origins {}

    # Aim groups at the level's areas: {x y clip fence_group origin}
    set targets {}
    foreach area $::cfg(spares.areas) {
        switch -- $area {
            channels {
                foreach channel $::plan_channels {
                    lassign $channel bank x1 y1 x2 y2
                    set x [expr {($x1 + $x2) / 2.0 * $dbu}]
                    set y [expr {($y1 + $y2) / 2.0 * $dbu}]
                    lassign [spare::fence_at $block $x $y] clip fence_group
                    if {$clip eq ""} {
                        error "spares: no fence round the channel of bank $bank"
                    }
                    lappend targets [list $x $y $clip $fence_group "in the channel of bank $bank"]
                }
            }
            band {
                lassign $::plan_band y1 y2
                set box [list [$core xMin] [expr {$y1 * $dbu}] [$core xMax] [expr {$y2 * $dbu}]]
                foreach tile [spare::tiles $box $aim] {
                    set point [spare::inside_point $tile]
                    if {$point ne ""} {
                        lappend targets [list {*}$point {} {} "on the middle band's grid"]
                    }
                }
            }
            strip {
                set west [$core xMin]
                set east [$core xMax]
                set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
                foreach name $::cfg(engines.instances) {
                    set box [[$block findInst $name] getBBox]
                    if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
                        set west [expr {max($west, [$box xMax])}]
                    } else {
                        set east [expr {min($east, [$box xMin])}]
                    }
                }
                foreach tile [spare::tiles [list $west [$core yMin] $east [$core yMax]] $aim] {
                    set point [spare::inside_point $tile]
                    if {$point ne ""} {
                        lappend targets [list {*}$point {} {} "on the strip's grid"]
                    }
                }
            }
            engine_channels {
                set boxes [lmap name $::cfg(engines.instances) { [$block findInst $name] getBBox }]
                foreach lower $boxes {
                    foreach upper $boxes {
                        if {[$lower xMin] != [$upper xMin] || [$upper yMin] <= [$lower yMax]} continue
                        if {[$upper yMin] - [$lower yMax] > $::cfg(engines.max_channel) * $dbu} continue
                        set box [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
                        foreach tile [spare::tiles $box $aim] {
                            set point [spare::inside_point $tile]
                            if {$point ne ""} {
                                lappend targets [list {*}$point {} {} "along the channels between the engines"]
                            }
                        }
                    }
                }
            }
            default {
                error "spares: unknown area $area"
            }
        }
    }

    # Place the planned groups
    foreach target $targets {
        lassign $target x y clip fence_group origin
        set name [format spare_%02d $count]
        set avoid [expr {$fence_group eq "" ? $fences : {}}]
        if {[spare::group $block $mix $name $x $y $clip $avoid $fence_group] eq ""} {
            error [format "spares: no room for a group %s at (%.2f, %.2f) um" $origin [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
        dict incr origins $origin
        incr count
    }

    # Add groups where sites are still out of reach: at the middle of the uncovered sites round the farthest one
    set tried {}
    while {1} {
        set left [spare::uncovered $aim]
        if {![llength $left]} break
        set farthest [lindex [lsort -real -decreasing -index 0 [lmap point $left { list [spare::nearest {*}$point] {*}$point }]] 0]
        lassign $farthest distance far_x far_y
        set near [lmap point $left {
            lassign $point x y
            if {hypot($x - $far_x, $y - $far_y) > $aim} continue
            set point
        }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / [llength $near]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / [llength $near]}]
        set key [format %.0f,%.0f $far_x $far_y]

        # Aim at the farthest site itself where a group aimed at the middle left it out of reach
        if {[dict exists $tried $key]} {
            if {[dict get $tried $key] > 1} {
                puts [format "spares: %d sampled sites stay beyond %.2f um, such as (%.2f, %.2f) um" \
                    [llength $left] [expr {$aim / $dbu}] [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]]
                break
            }
            set x $far_x
            set y $far_y
        }
        dict incr tried $key
        lassign [spare::fence_at $block $x $y] clip fence_group
        set avoid [expr {$fence_group eq "" ? $fences : {}}]
        set name [format spare_%02d $count]
        if {[spare::group $block $mix $name $x $y $clip $avoid $fence_group] eq ""} {
            puts [format "spares: no room for a group at (%.2f, %.2f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
            continue
        }
        dict incr origins "where sites were out of reach"
        incr count
    }
    global_connect

    dict for {origin groups} $origins {
        puts "spares: $groups groups $origin"
    }
    lassign [spare::worst] distance x y
    puts [format "spares: %d cells in %d groups; the farthest site is %.2f um from a group's centre, at (%.2f, %.2f) um" \
        [expr {$count * [llength $mix]}] $count [expr {$distance / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    return $count
}

# Measure the farthest site from a spare group's centre in the block as it stands: {distance x y} in um
proc spare_reach {block} {
    spare::read_map $block
    if {![spare::read_centres $block]} {
        error "spares: the block holds no spare group"
    }
    set dbu [$block getDbUnitsPerMicron]
    return [lmap value [spare::worst] { expr {$value / $dbu} }]
}

# Mark the spare flops, which stay unmarked until the clock tree is built
proc mark_spare_flops {block} {
    set marked 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
        incr marked
    }
    puts "spares: $marked spare flops marked dont-touch"
    return $marked
}

# Write the table of spare cells, places in um of the die
proc write_spare_table {block path} {
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $path w]
    puts $handle "# Spare cells of [$block getName], written by flow/common/spares.tcl; places in um of the level's die"
    puts $handle "group\tcell\tmaster\tx\ty\torient\tkind"
    set lines {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
        lassign [$inst getLocation] x y
        set orient [dict get {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE} [$inst getOrient]]
        lappend lines [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $group [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $kind]
    }
    foreach line [lsort -dictionary $lines] {
        puts $handle $line
    }
    set count [llength $lines]
    close $handle
    puts "spares: wrote $count spare cells to $path"
}
