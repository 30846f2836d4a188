# Clock tree trace of a level

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_db $::env(TRACE_DB)
eval [exec python3 $::env(FLOW_DIR)/common/settings.py $::env(LEVEL_STAGES)]
set block [ord::get_db_block]
set run $::env(TRACE_RUN)
set clock_name [expr {[info exists ::env(TRACE_CLOCK)] ? $::env(TRACE_CLOCK) : "clk"}]
set column_master $::env(TRACE_COLUMN)
set near [expr {[info exists ::env(TRACE_NEAR)] ? $::env(TRACE_NEAR) : 15.0}]
set out_dir $::env(TRACE_OUT)
file mkdir $out_dir

# Time the built tree as the clock stage does, at one corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cfg(clock.wire_layer)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "trace: $run, $::env(TRACE_DB), corner $corner, propagated clocks, placement parasitics"

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early {pin} {
    return [get_property $pin arrival_min_rise]
}

proc fmt {value} {
    return [format %.1f $value]
}

# Find the prefetch macro column
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $column_master} continue
    set box [$inst getBBox]
    set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {![llength $column]} {
        set column $edges
    } else {
        lassign $column x1 y1 x2 y2
        lassign $edges a1 b1 a2 b2
        set column [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
    }
}
if {![llength $column]} {
    error "trace: no instance of $column_master in $::env(TRACE_DB)"
}
lassign $column column_x1 column_y1 column_x2 column_y2
puts "trace: $column_master column from ([fmt $column_x1], [fmt $column_y1]) to ([fmt $column_x2], [fmt $column_y2]) um"

# Name a point's side of the column and its distance from it
proc side {x y} {
    global column_x1 column_y1 column_x2 column_y2
    set dx [expr {$x < $column_x1 ? $x - $column_x1 : ($x > $column_x2 ? $x - $column_x2 : 0.0)}]
    set dy [expr {$y < $column_y1 ? $y - $column_y1 : ($y > $column_y2 ? $y - $column_y2 : 0.0)}]
    set name [expr {$dy > 0 ? "north" : ($dy < 0 ? "south" : "")}]
    append name [expr {$dx > 0 ? "east" : ($dx < 0 ? "west" : "")}]
    if {$name eq ""} {
        set name inside
    }
    return [list $name [expr {abs($dx) + abs($dy)}]]
}

proc side_text {where} {
    return [expr {$where eq "inside" ? "within the column's box" : "$where of the column"}]
}

# Walk the tree down from the clock port, sinks and clock gates included
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "trace: no port $clock_name with a net"
}
set root_net [$port getNet]
set box [$port getBBox]
set root_point [list [um [$box xMin]] [um [$box yMin]]]
set buffers {}
set gates {}
set sinks {}
set parent_of {}
set queue [list [list $root_net 0 0 port]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth gated parent
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            lappend buffers $inst
            dict set parent_of [$inst getName] [list $parent [expr {$depth + 1}]]
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$depth + 1}] $gated [$inst getName]]
            }
        } elseif {[string match ICG* $name]} {
            lappend gates $inst
            lappend sinks [list $iterm gate $depth $parent]
            dict set parent_of [$inst getName] [list $parent [expr {$depth + 1}]]
            lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1 [$inst getName]]
        } elseif {[$master isBlock] && $name eq $cfg(clock.h_master)} {
            lappend sinks [list $iterm engine $depth $parent]
        } elseif {[$master isBlock]} {
            lappend sinks [list $iterm macro $depth $parent]
        } elseif {[$master isSequential]} {
            lappend sinks [list $iterm [expr {$gated ? "gated register" : "register"}] $depth $parent]
        } else {
            lappend sinks [list $iterm other $depth $parent]
        }
    }
}
if {![llength $buffers]} {
    error "trace: $clock_name drives no clock buffer, so the database has no tree"
}
puts "trace: $clock_name reaches [llength $sinks] sinks through [llength $buffers] buffers and [llength $gates] clock gates"

# Read the engines' internal insertion at this corner from their own Liberty view
proc table_values {text} {
    return [split [string map {" " ""} $text] ,]
}

proc read_insertion {libs cell_name pin_name} {
    foreach lib $libs {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        if {![regexp "cell *\\(\"?$cell_name\"?\\)" $text]} continue
        set start [string first "pin(\"$pin_name\")" $text]
        if {$start < 0} {
            error "trace: no pin $pin_name in $lib"
        }
        set next [string first "pin(" $text [expr {$start + 1}]]
        if {$next < 0} {
            set next [string length $text]
        }
        set found {}
        foreach kind {max_clock_tree_path min_clock_tree_path} {
            set at [string first "timing_type : $kind;" $text $start]
            if {$at < 0 || $at > $next} {
                error "trace: $lib has no $kind on $cell_name/$pin_name"
            }
            if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
                error "trace: no rise table for $kind in $lib"
            }
            set table_at [string first "lu_table_template($template)" $text]
            if {$table_at < 0 || ![regexp -start $table_at {index_1\("([^"]+)"\)} $text -> index]} {
                error "trace: no index for $template in $lib"
            }
            dict set found $kind [list [table_values $index] [table_values $values]]
        }
        return $found
    }
    error "trace: no Liberty view of $cell_name among $libs"
}

proc interpolate {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $index [expr {$i + 1}]] || $i == $last - 1} break
    }
    set x1 [lindex $index $i]
    set x2 [lindex $index [expr {$i + 1}]]
    set y1 [lindex $values $i]
    set y2 [lindex $values [expr {$i + 1}]]
    return [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
}

set block_libs {}
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    lappend block_libs [string map [list CORNER $corner] $lib]
}
set insertion [read_insertion $block_libs $cfg(clock.h_master) $cfg(clock.h_pin)]

# Time every sink
set rows {}
foreach item $sinks {
    lassign $item iterm kind depth parent
    set pin [sta::db_to_sta_pin $iterm]
    set arrival [late $pin]
    set first [early $pin]
    set slew [get_property $pin slew_max_rise]
    set internal 0.0
    set internal_early 0.0
    if {$kind eq "engine"} {
        set internal [interpolate [dict get $insertion max_clock_tree_path] $slew]
        set internal_early [interpolate [dict get $insertion min_clock_tree_path] [get_property $pin slew_min_rise]]
    }
    lassign [pin_centre $iterm] x y
    lassign [side $x $y] where distance
    lappend rows [list [get_full_name $pin] $kind [[[$iterm getInst] getMaster] getName] $x $y $where $distance \
        $depth $arrival $first $slew $internal [expr {$arrival + $internal}] [expr {$first + $internal_early}] $parent $iterm]
}

# The timer's own extremes must match the trace, or a sink is missing; the timer counts no clock gate as a sink
proc extremes {text} {
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency} $text -> low high]} {
        error "trace: unparsed clock latency report"
    }
    return [list $low $high]
}
set clock [get_clocks $clock_name]
with_output_to_variable text { report_clock_latency -clock $clock -digits 1 }
lassign [extremes $text] timer_low timer_high
with_output_to_variable text { report_clock_latency -clock $clock -digits 1 -include_internal_latency }
lassign [extremes $text] timer_low_internal timer_high_internal
set timed [lsearch -all -inline -not -index 1 $rows gate]
set trace_low [tcl::mathfunc::min {*}[lmap row $timed {lindex $row 9}]]
set trace_high [tcl::mathfunc::max {*}[lmap row $timed {lindex $row 8}]]
set trace_low_internal [tcl::mathfunc::min {*}[lmap row $timed {lindex $row 13}]]
set trace_high_internal [tcl::mathfunc::max {*}[lmap row $timed {lindex $row 12}]]
foreach {name timer traced} [list "earliest" $timer_low $trace_low "latest" $timer_high $trace_high \
    "earliest with internal insertion" $timer_low_internal $trace_low_internal \
    "latest with internal insertion" $timer_high_internal $trace_high_internal] {
    if {abs($timer - $traced) > 0.1} {
        error "trace: $name sink at [fmt $traced] ps, against [fmt $timer] ps in the timer's latency report"
    }
}
puts "trace: sinks from [fmt $trace_low] to [fmt $trace_high] ps, [fmt $trace_low_internal] to [fmt $trace_high_internal] ps with the engines' insertion, as the timer reports"

# Write the sinks, latest first
set by_total [lsort -real -decreasing -index 12 $rows]
set handle [open $out_dir/sinks.tsv w]
puts $handle [join {run sink kind master x_um y_um column_side column_distance_um depth late_ps early_ps slew_ps
    internal_ps total_ps} \t]
foreach row $by_total {
    lassign $row name kind master x y where distance depth arrival first slew internal total
    puts $handle [join [list $run $name $kind $master [fmt $x] [fmt $y] $where [fmt $distance] $depth [fmt $arrival] \
        [fmt $first] [fmt $slew] [fmt $internal] [fmt $total]] \t]
}
close $handle

# Trace a sink's clock path up to the port, buffer by buffer
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc trace_path {iterm} {
    global root_net root_point
    set stages {}
    set net [$iterm getNet]
    while {$net ne $root_net} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "trace: [$net getName] has no driver on the way to the clock port"
        }
        set inst [$driver getInst]
        set stages [linsert $stages 0 [list [sta::db_to_sta_pin $driver] [[$inst getMaster] getName] {*}[centre $inst]]]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            error "trace: [$inst getName] has no clock input"
        }
    }
    set port [get_ports [$root_net getName]]
    return [list [list $port port {*}$root_point] {*}$stages \
        [list [sta::db_to_sta_pin $iterm] [[[$iterm getInst] getMaster] getName] {*}[pin_centre $iterm]]]
}

# The SRAM clock pins join the tree after it is built, so the tree builder balances every other sink
set balanced {}
foreach row $timed {
    if {[lindex $row 1] ne "macro" || [lindex $row 2] ni $cfg(clock.sram_masters)} {
        lappend balanced $row
    }
}
set latest [lindex [lsort -real -decreasing -index 12 $balanced] 0]
set earliest [lindex [lsort -real -increasing -index 13 $balanced] 0]
set registers [lsort -real -decreasing -index 12 [lsearch -all -inline -regexp -index 1 $rows {register$}]]
set engines [lsort -index 0 [lsearch -all -inline -index 1 $rows engine]]
set macros [lsort -real -decreasing -index 12 [lsearch -all -inline -index 1 $rows macro]]
set gate_rows [lsort -real -increasing -index 8 [lsearch -all -inline -index 1 $rows gate]]
set chosen [list latest $latest earliest $earliest "latest register" [lindex $registers 0] \
    "earliest register" [lindex $registers end] "latest macro" [lindex $macros 0]]
if {[llength $gate_rows]} {
    lappend chosen "earliest gate" [lindex $gate_rows 0]
}
foreach engine $engines {
    lappend chosen [lindex [split [lindex $engine 0] /] 0] $engine
}

set handle [open $out_dir/paths.tsv w]
puts $handle [join {run path sink stage pin master x_um y_um column_side step_um length_um toward_sink_um late_ps
    stage_ps slew_ps} \t]
set path_lengths {}
foreach {label row} $chosen {
    set sink_name [lindex $row 0]
    lassign [lrange $row 3 4] sink_x sink_y
    set length 0.0
    set previous ""
    set stage 0
    foreach point [trace_path [lindex $row end]] {
        lassign $point pin master x y
        set arrival [late $pin]
        if {$previous eq ""} {
            set step 0.0
            set delay 0.0
            set toward 0.0
        } else {
            lassign $previous last_x last_y last_arrival
            set step [expr {abs($x - $last_x) + abs($y - $last_y)}]
            set delay [expr {$arrival - $last_arrival}]
            set toward [expr {abs($last_x - $sink_x) + abs($last_y - $sink_y) - abs($x - $sink_x) - abs($y - $sink_y)}]
        }
        set length [expr {$length + $step}]
        puts $handle [join [list $run $label $sink_name $stage [get_full_name $pin] $master [fmt $x] [fmt $y] \
            [lindex [side $x $y] 0] [fmt $step] [fmt $length] [fmt $toward] [fmt $arrival] [fmt $delay] \
            [fmt [get_property $pin slew_max_rise]]] \t]
        set previous [list $x $y $arrival]
        incr stage
    }
    lassign $root_point root_x root_y
    dict set path_lengths $label [list $length [expr {abs($sink_x - $root_x) + abs($sink_y - $root_y)}] [expr {$stage - 2}]]
}
close $handle

# Count the sinks below every buffer and gate, with the insertion they reach
set below {}
foreach row $timed {
    set total [lindex $row 12]
    set node [lindex $row 14]
    while {$node ne "port"} {
        if {[dict exists $below $node]} {
            lassign [dict get $below $node] count low high
            dict set below $node [list [incr count] [expr {min($low, $total)}] [expr {max($high, $total)}]]
        } else {
            dict set below $node [list 1 $total $total]
        }
        set node [lindex [dict get $parent_of $node] 0]
    }
}
set handle [open $out_dir/tree.tsv w]
puts $handle [join {run cell master x_um y_um column_side depth parent sinks late_ps least_total_ps most_total_ps} \t]
set nodes {}
foreach inst [concat $buffers $gates] {
    lassign [dict get $parent_of [$inst getName]] parent depth
    lappend nodes [list $inst $depth]
}
set trunk ""
foreach item [lsort -integer -index 1 $nodes] {
    lassign $item inst depth
    set name [$inst getName]
    lassign [dict get $parent_of $name] parent
    lassign [expr {[dict exists $below $name] ? [dict get $below $name] : {0 0 0}}] count low high
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    lassign [centre $inst] x y
    puts $handle [join [list $run $name [[$inst getMaster] getName] [fmt $x] [fmt $y] [lindex [side $x $y] 0] $depth \
        $parent $count [fmt [late [sta::db_to_sta_pin $output]]] [fmt $low] [fmt $high]] \t]
    if {$count == [llength $timed]} {
        set trunk [list $name [[$inst getMaster] getName] $x $y $depth [late [sta::db_to_sta_pin $output]]]
    }
}
close $handle
if {$trunk eq ""} {
    error "trace: no buffer carries every sink of $clock_name"
}

# Summarize the tree, the latest and earliest sinks and the cells near the column
set handle [open $out_dir/summary.tsv w]
puts $handle [join {run item value} \t]
proc put {item value} {
    global handle run
    puts $handle [join [list $run $item $value] \t]
}
put database $::env(TRACE_DB)
put corner $corner
put "column box um" "[fmt $column_x1] [fmt $column_y1] [fmt $column_x2] [fmt $column_y2]"
put "clock port um" "[fmt [lindex $root_point 0]] [fmt [lindex $root_point 1]]"
put sinks [llength $rows]
foreach kind {register "gated register" gate engine macro other} {
    put "sinks $kind" [llength [lsearch -all -index 1 $rows $kind]]
}
put "tree buffers" [llength $buffers]
set masters {}
set origins {}
foreach inst $buffers {
    dict incr masters [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z]+)} [$inst getName] -> prefix]} {
        set prefix other
    }
    dict incr origins $prefix
}
foreach master [lsort [dict keys $masters]] {
    put "buffers $master" [dict get $masters $master]
}
foreach origin [lsort [dict keys $origins]] {
    put "buffers named $origin*" [dict get $origins $origin]
}
set depths {}
foreach row $rows {
    dict incr depths [lindex $row 7]
}
put "depth range" "[tcl::mathfunc::min {*}[dict keys $depths]] [tcl::mathfunc::max {*}[dict keys $depths]]"
put "depth histogram" [join [lmap depth [lsort -integer [dict keys $depths]] {format %d:%d $depth [dict get $depths $depth]}] " "]
lassign $trunk name master x y depth arrival
put "trunk end" "$name, $master, ([fmt $x], [fmt $y]) um, [side_text [lindex [side $x $y] 0]], depth $depth, late [fmt $arrival] ps"
put "timer latency ps" "[fmt $timer_low] [fmt $timer_high]"
put "timer latency with internal insertion ps" "[fmt $timer_low_internal] [fmt $timer_high_internal]"

proc describe {row} {
    lassign $row name kind master x y where distance depth arrival first slew internal total
    return "$name, $kind, ([fmt $x], [fmt $y]) um, [side_text $where] by [fmt $distance] um, depth $depth, late [fmt $arrival] ps, internal [fmt $internal] ps, total [fmt $total] ps"
}
foreach {label row} $chosen {
    put "$label sink" [describe $row]
    lassign [dict get $path_lengths $label] length direct stages
    put "$label path" "[fmt $length] um through $stages buffers and gates, against [fmt $direct] um from the port"
}
foreach engine $engines {
    lassign $engine name kind master x y where distance depth arrival first slew internal total
    put "engine $name" "arrival [fmt $arrival] ps, slew [fmt $slew] ps, internal [fmt $internal] ps, total [fmt $total] ps"
}
set late_registers [lsort -real [lmap row $registers {lindex $row 8}]]
set count [llength $late_registers]
put "register late arrival ps, least, 10%, median, 90%, most" [join [lmap share {0 0.1 0.5 0.9 1} {fmt [lindex $late_registers [expr {int($share * ($count - 1))}]]}] " "]

# Count the sinks and cells on each side of the column within reach
set zones {}
foreach row $rows {
    lassign $row name kind master x y where distance depth arrival first slew internal total
    if {$distance > $near || $kind eq "engine"} continue
    dict lappend zones $where $total
}
foreach where [lsort [dict keys $zones]] {
    set totals [dict get $zones $where]
    put "sinks $where within $near um" "[llength $totals], total insertion [fmt [tcl::mathfunc::min {*}$totals]] to [fmt [tcl::mathfunc::max {*}$totals]] ps"
}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [side {*}[centre $inst]] where distance
    if {$distance <= $near} {
        dict incr cells $where
    }
}
foreach where [lsort [dict keys $cells]] {
    put "cells $where within $near um" [dict get $cells $where]
}
close $handle
puts "trace: wrote $out_dir/sinks.tsv, paths.tsv, tree.tsv and summary.tsv"
puts "trace: latest [describe $latest]"
puts "trace: earliest [describe $earliest]"
