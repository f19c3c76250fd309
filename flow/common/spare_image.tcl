# ==================================================================
# spare_image.tcl  layout picture with the spare cells highlighted
# ==================================================================

set level     $::env(FLOW_LEVEL)
set def_file  $::env(IMAGE_DEF)
set image     $::env(IMAGE_FILE)
set build_dir [file dirname [file dirname $def_file]]
set platform  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

source flow/$level/setup.tcl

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

# Cells, macros and pins without wires, at twice the level's usual
# resolution, so that a group of a few microns shows as a patch. The
# spares are highlighted.
set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -name spare_* -type Inst -highlight 0
    save_image -resolution [expr {$image_resolution / 2}] $image
}
gui::show $draw false
