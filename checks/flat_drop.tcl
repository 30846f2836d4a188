# Flat static drop of the whole block

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set result [open $::env(DROP_RESULT) w]

proc note {key value} {
    global result
    puts $result "$key $value"
    flush $result
    puts "flat-drop: $key $value"
}

set_thread_count $::env(DROP_THREADS)

# Read the technology, the cells of every threshold and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef [lindex [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef] 0]
}
foreach lef [lsort [glob $kit/lef/*.lef]] {
    read_lef $lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
note instances [llength [$block getInsts]]

# Count supply pins left off their net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr loose
        }
    }
}
note loose_supply_pins $loose

# Put the platform's wire values straight into the database, in ohm per square and ohm per cut; setRC.tcl gives
# kohm per um and kohm per cut, as do the rules' values of M8 and M9. No Liberty is read: one solver adds a Liberty
# cell's own power to the power set below, which drew 7.6 times the current on the flat block.
proc layer_rc {args} {
    global tech
    array set option $args
    if {![info exists option(-resistance)]} {
        return
    }
    if {[info exists option(-via)]} {
        set layer [$tech findLayer $option(-via)]
        set ohms [expr {$option(-resistance) * 1000.0}]
    } else {
        set layer [$tech findLayer $option(-layer)]
        set ohms [expr {$option(-resistance) * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    $layer setResistance $ohms
}
set rc [interp create -safe]
$rc alias set_layer_rc layer_rc
$rc alias set_wire_rc list
set handle [open $platform/setRC.tcl]
$rc eval [read $handle]
close $handle
interp delete $rc
layer_rc -layer M8 -resistance $::env(DROP_M8_RES)
layer_rc -layer M9 -resistance $::env(DROP_M9_RES)
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set layer [$tech findLayer $name]
    note sheet_$name "[$layer getResistance] [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]"
}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
    note cut_$name [[$tech findLayer $name] getResistance]
}

# Set each cell's power from the merged table
set watts [dict create]
set handle [open $::env(DROP_POWER)]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name power
    dict set watts $name $power
}
close $handle
set given 0
set missing 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        incr missing
        continue
    }
    set power [dict get $watts $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr given
}
note powers_given $given
note powers_missing $missing
note power_total_w $total

# Solve each rail fed at its feed points only
set supply $::env(DROP_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    set start [clock milliseconds]
    analyze_power_grid -net $net -vsrc $::env(DROP_OUT)/$net.vsrc \
        -voltage_file $::env(DROP_OUT)/$net.voltage.csv -error_file $::env(DROP_OUT)/$net.errors.txt
    note solved_$net [expr {([clock milliseconds] - $start) / 1000.0}]
    # The network that was solved, for the sources and the current that each cell draws
    write_pg_spice -net $net -vsrc $::env(DROP_OUT)/$net.vsrc $::env(DROP_OUT)/$net.sp
}
note done 1
close $result
