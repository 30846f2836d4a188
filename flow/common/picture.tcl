# Picture of a placed level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [lsort [glob $::env(KIT_DIR)/lef/*.lef]] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins; leave out supply nets and the rails, which hide the cells at this scale
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
    }
    if {[info exists ::env(PICTURE_MARKED)]} {
        foreach pattern $::env(PICTURE_MARKED) {
            select -type Inst -name $pattern -highlight 1
        }
    }
    if {[info exists ::env(PICTURE_MARKED_NETS)]} {
        foreach pattern $::env(PICTURE_MARKED_NETS) {
            select -type Net -name $pattern -highlight 1
        }
    }
    set area {}
    if {[info exists ::env(PICTURE_WINDOW)]} {
        set area [list -area $::env(PICTURE_WINDOW)]
    }
    save_image {*}$area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
    puts "picture: wrote $::env(PICTURE)"
}
gui::show draw_picture false
