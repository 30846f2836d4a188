# Floorplan, pins, grid and scan flops

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set out $::env(LEVEL_BUILD)
file mkdir $out/floorplan

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)

# Apply the level's router settings, which the database keeps for every later stage
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
}

# Measure the standard cells and list macros and ports for the plan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc json_text {text} {
    string map {\\ \\\\ \" \\\"} $text
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
            [json_text [$inst getName]] [$master getName] $width $height]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set ports [lmap bterm [$block getBTerms] { format {"%s"} [json_text [$bterm getName]] }]

# List each signal net's instances and ports, from which the plan counts the nets leaving a bank
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set ends [lmap iterm [$net getITerms] { format {"%s"} [json_text [[$iterm getInst] getName]] }]
    foreach bterm [$net getBTerms] {
        lappend ends [format {"PIN:%s"} [json_text [$bterm getName]]]
    }
    lappend nets "\[[join [lsort -unique $ends] {, }]\]"
}
set handle [open $out/floorplan/design.json w]
puts $handle [format {{"cell_area": %.3f, "macros": [%s], "ports": [%s], "nets": [%s]}} \
    $cell_area [join $macros ", "] [join $ports ", "] [join $nets ", "]]
close $handle

# Compute outline, macro places and pin regions
set plan_args [list --settings $::env(LEVEL_SETTINGS) --design $out/floorplan/design.json --out $out/floorplan/plan.tcl]
if {[info exists ::env(ENGINE_LEF)]} {
    lappend plan_args --engine-lef $::env(ENGINE_LEF)
}
exec python3 $::env(FLOW_DIR)/common/floorplan.py {*}$plan_args >@ stdout
source $out/floorplan/plan.tcl

initialize_floorplan -die_area $plan_die -core_area $plan_core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $cfg(routing.min_layer)-$cfg(routing.max_layer)

# Place the macros as planned and fix them; place_macro moves each onto the tracks of its pins
foreach place $plan_places {
    lassign $place name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep cells off a halo round each macro
set halo [expr {round($cfg(macros.halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut rows round the macros and place taps
tapcell -distance $cfg(taps.distance) -tapcell_master $cfg(taps.master) -endcap_master $cfg(taps.master) \
    -halo_width_x $cfg(macros.halo) -halo_width_y $cfg(macros.halo)

source $::env(LEVEL_FLOW)/pdn.tcl

# Fix the clock pin, then place the others in their regions
if {[info exists cfg(pins.fixed)]} {
    # Draw every pin as an earlier release has it, so that the level's views replace that release's
    source $cfg(pins.fixed)
    set tech [ord::get_db_tech]
    foreach pin $fixed_pins {
        lassign $pin name layer x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: no port $name for the fixed pins of $cfg(pins.fixed)"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    puts "floorplan: [llength $fixed_pins] pins drawn from $cfg(pins.fixed)"
} else {
    foreach pin $plan_fixed_pins {
        lassign $pin name layer x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    foreach region $plan_regions {
        lassign $region where names
        set_io_pin_constraint -pin_names $names -region $where
    }
    place_pins -hor_layers $cfg(pins.layers) -ver_layers $cfg(pins.vertical_layers) -min_distance 2 -min_distance_in_tracks
}

source $::env(FLOW_DIR)/common/scan_swap.tcl

# Fence each bank's cells into its channel, and keep other cells out of it; after the scan swap,
# which creates each flop anew
if {[info exists plan_fences]} {
    foreach fence $plan_fences {
        lassign $fence bank x1 y1 x2 y2 cells
        set region [odb::dbRegion_create $block bank${bank}_channel]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        set group [odb::dbGroup_create $region bank${bank}_cells]
        foreach name $cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "floorplan: no instance $name for the fence of bank $bank"
            }
            $group addInst $inst
        }
        puts "floorplan: bank $bank fenced into ($x1, $y1) ($x2, $y2) with [llength $cells] cells"
    }
}

# Place the spare groups as fixed cells before any logic, where a level asks for them
if {[info exists cfg(spares.reach)]} {
    source $::env(FLOW_DIR)/common/spares.tcl
    place_spares $block
    write_spare_table $block $out/spares.tsv
}

check_macros $block
check_supplies $block {VDD VSS} floorplan

write_db $out/floorplan.odb
write_def $out/floorplan.def
puts "floorplan: wrote $out/floorplan.odb and $out/floorplan.def"
