# Scan chain stitching by placement

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set next $found
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# A flop whose data comes from another domain's flop, through buffers and inverters at most, is a synchronizer's first stage
proc first_stage {inst domain domains} {
    # Flops that the settings name as synchronizer first stages, whatever logic lies before them
    if {[info exists ::cfg(scan.first_stages)]} {
        foreach pattern $::cfg(scan.first_stages) {
            if {[string match $pattern [plain_name $inst]]} {
                return 1
            }
        }
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set name [$driver getName]
            if {[dict exists $domains $name]} {
                return [expr {[dict get $domains $name] ne $domain}]
            }
            if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

# Remove the ties and buffers that drove a net which nothing reads any more
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set pin [$inst findITerm A]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend inputs [$pin getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead $input
    }
}

# Drive an output port from a net, taking it off a tie or an older net
proc drive_port {block name net} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set old [$port getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $port disconnect
        remove_dead $old
    }

    # Give the port a buffer of its own where the last flop also drives logic, which sign-off asks of each port
    if {[llength [$net getITerms]] > 1} {
        set master [[ord::get_db] findMaster $::cfg(scan.output_buffer)]
        set index [string map {[ "" ] ""} [lindex [split $name {[}] end]]
        set buffer [odb::dbInst_create $block $master "$::cfg(scan.outputs)_buffer_$index"]
        set buffered [odb::dbNet_create $block "$::cfg(scan.outputs)_buffered_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set net $buffered
        puts "scan: $name takes a buffer, since its last flop drives logic too"
    }
    $port connect $net
}

# Instance names as the netlist writes them, without the database's escapes
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc bterm_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Collect the scan flops with their domain and place; spare flops have their clock tied and stay off the chains
set flops {}
set domains {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict set domains [$inst getName] $root
    set box [$inst getBBox]
    lappend flops [list $inst $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$spare_flops} {
    puts "scan: $spare_flops spare flops left out of the chains"
}

# Each flop's stored bit is the scan input inverted once for each flop before it
set table_file [open $out/scan_chains.tsv w]
puts $table_file "chain\tposition\tflop\tdomain\tinverted"
set summary_file [open $out/scan_chains_summary.tsv w]
puts $summary_file "chain\tlength\tdomain\tfirst\tlast\toutput_inverted"
set band [expr {round(3.0 * $dbu)}]
foreach {domain chain_ids} $cfg(scan.domains) {
    set members [lsearch -all -inline -index 1 -exact $flops $domain]
    set count [llength $members]
    set chain_count [llength $chain_ids]
    if {$count == 0} {
        error "scan: no flops in domain $domain"
    }
    puts "scan: $count flops in domain $domain, $chain_count chains"

    # Cut the domain into vertical strips of equal count, one chain each
    set members [lsort -integer -index 2 $members]
    set per_chain [expr {($count + $chain_count - 1) / $chain_count}]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chain_ids $index]
        set strip [lrange $members [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]

        # Snake through the strip in bands of three microns
        set keyed {}
        foreach flop $strip {
            lassign $flop inst root x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $key $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

        # End the chain on a flop that is no synchronizer's first stage
        set tries 0
        while {[first_stage [lindex $order end] $domain $domains] && $tries < [llength $order]} {
            set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            incr tries
        }
        if {[first_stage [lindex $order end] $domain $domains]} {
            error "scan: chain $chain can only end on a synchronizer's first stage"
        }

        # Stitch scan_in through SI and QN to scan_out
        set previous [bterm_net $block "$cfg(scan.inputs)\[$chain\]"]
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $qn connect $previous
            }
            puts $table_file "$chain\t$position\t[plain_name $inst]\t$domain\t[expr {$position % 2}]"
            incr position
        }

        drive_port $block "$cfg(scan.outputs)\[$chain\]" $previous
        puts $summary_file "$chain\t$position\t$domain\t[plain_name [lindex $order 0]]\t[plain_name [lindex $order end]]\t[expr {$position % 2}]"
        puts "scan: chain $chain has $position flops, ending on [[lindex $order end] getName]"
    }
}
# Route each engine's chains through its pins to the top's ports
if {[info exists cfg(scan.engine_chains)]} {
    set per_engine $cfg(scan.engine_chains)
    foreach engine_name $cfg(engines.instances) {
        set engine [$block findInst $engine_name]
        if {$engine eq "NULL"} {
            error "scan: no engine $engine_name"
        }
        set first [expr {[lsearch -exact $cfg(engines.instances) $engine_name] * $per_engine}]
        for {set index 0} {$index < $per_engine} {incr index} {
            set chain [expr {$first + $index}]
            set pin_in [$engine findITerm "$cfg(scan.inputs)\[$index\]"]
            set port_net [bterm_net $block "$cfg(scan.inputs)\[$chain\]"]
            if {[$pin_in getNet] ne $port_net} {
                $pin_in disconnect
                $pin_in connect $port_net
            }
            set pin_out [$engine findITerm "$cfg(scan.outputs)\[$index\]"]
            set out_net [$pin_out getNet]
            if {$out_net eq "NULL"} {
                set out_net [odb::dbNet_create $block "${engine_name}_scan_out_$index"]
                $pin_out connect $out_net
            }
            drive_port $block "$cfg(scan.outputs)\[$chain\]" $out_net
            puts $table_file "$chain\t-\t$engine_name/$cfg(scan.inputs)\[$index\]\tclk\t-"
            puts $summary_file "$chain\t-\tclk\t$engine_name/$cfg(scan.inputs)\[$index\]\t$engine_name/$cfg(scan.outputs)\[$index\]\t-"
        }
        puts "scan: chains $first to [expr {$first + $per_engine - 1}] run through $engine_name"
    }
}
close $table_file
close $summary_file
