# ==================================================================
# c1_image.tcl  west end of revision C1 with its used spares
# ==================================================================

set level     $::env(FLOW_LEVEL)
set def_file  $::env(IMAGE_DEF)
set image     $::env(IMAGE_FILE)
set build_dir [file dirname [file dirname $def_file]]
set platform  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

source flow/$level/setup.tcl
source flow/$level/eco_c1.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_def $def_file

# The west end of the strip, with the unused spares in one colour, the
# used spares and the wires of every net that C1 connects in another,
# and the other nets hidden.
set nets {}
foreach {who pin target} $c1_connections {
    lappend nets [string map {new: {}} $target]
}
set used [dict values $c1_spares]
set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -name spare_bank_west_* -type Inst -highlight 0
    foreach name $used {
        select -name $name -type Inst -highlight 1
    }
    foreach name [lsort -unique $nets] {
        select -name $name -type Net -highlight 1
    }
    gui::zoom_to 0 205 36 237
    save_image -area {0 205 36 237} -resolution 0.02 $image
}
gui::show $draw false
