# ==================================================================
# image.tcl  layout picture of a placed or routed level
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

# Supply straps hide the cells, so the picture shows cells, macros,
# rails and pins, with the groups of the level's setup highlighted. The
# density picture adds the placement heat map. A routed picture adds the
# signal and clock wires, with the fill left out.
set routed [expr {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)}]
set draw {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$routed} {
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
    }
    set colour 0
    foreach pattern $image_groups {
        select -name $pattern -type Inst -highlight $colour
        incr colour
    }
    save_image -resolution $image_resolution $image
    if {[info exists density] && !$routed} {
        gui::clear_highlights -1
        gui::set_display_controls "Instances/*" visible false
        gui::set_display_controls "Instances/Macro" visible true
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        gui::set_heatmap Placement ShowLegend 1
        gui::set_heatmap Placement GridX 2
        gui::set_heatmap Placement GridY 2
        gui::set_heatmap Placement rebuild
        gui::dump_heatmap Placement [file rootname $density].csv
        save_image -resolution $image_resolution $density
    }
}
if {[info exists ::env(DENSITY_FILE)]} {
    set density $::env(DENSITY_FILE)
}
gui::show $draw false
