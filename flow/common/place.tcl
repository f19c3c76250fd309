# ==================================================================
# place.tcl  placement stage for either level
# ==================================================================

source flow/common/load.tcl
source flow/common/scan.tcl

read_db $out_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Output registers
# ------------------------------------------------------------------

# A level may give the registers that drive its output ports a stronger
# cell (output_registers in its setup: pattern and cell), where timing
# across the hierarchy needs a shorter clock-to-output than repair at
# this level would seek.
if {[info exists output_registers]} {
    foreach {pattern master} $output_registers {
        set registers [get_cells $pattern]
        if {![llength $registers]} {
            error "place: no register matches $pattern"
        }
        foreach register $registers {
            replace_cell $register $master
        }
        puts "place: [llength $registers] registers $pattern made $master"
    }
}

# ------------------------------------------------------------------
# Metal-programmable ID bits
# ------------------------------------------------------------------

# A level with ID bits (id_pattern and id_near in its setup) stands the
# tie-high and tie-low cell of each bit side by side in free sites near
# id_near, before the logic is placed. The cell that carries no net
# would otherwise land anywhere. Both are fixed from here on.
if {[info exists id_pattern]} {
    source flow/common/spares.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    spare_sites_read [expr {max($sram_halo, $block_halo)}]
    lassign $id_near near_x near_y
    set reach [expr {round(20 * $dbu)}]
    set centre_x [expr {round($near_x * $dbu)}]
    set centre_y [expr {round($near_y * $dbu)}]
    set area [list [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] [expr {$centre_x + $reach}] [expr {$centre_y + $reach}]]
    set id_cells [lsort -dictionary [get_cells $id_pattern]]
    if {[llength $id_cells] == 0 || [llength $id_cells] % 2} {
        error "place: [llength $id_cells] cells match $id_pattern, not a whole number of pairs"
    }
    foreach cell $id_cells {
        set inst [$block findInst [get_full_name $cell]]
        set master [$inst getMaster]
        set slot [spare_slot $master $area $centre_x $centre_y]
        if {![llength $slot]} {
            error "place: no free site for [$inst getName] near $id_near"
        }
        lassign $slot x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        spare_take $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    }
    puts "place: [expr {[llength $id_cells] / 2}] ID bit pairs placed near $id_near"
}

# ------------------------------------------------------------------
# Routing room at spare banks
# ------------------------------------------------------------------

# A spare group named in spare_room (group, width and height in um,
# largest density in percent) gets a partial placement blockage centred
# where the group will stand, so that the logic around it is sparser and
# a later metal fix there routes on the lower layers.
if {[info exists spare_plan] && [info exists spare_room]} {
    source $spare_plan
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach group [eco_c_spare_plan] {
        foreach {name width height density} $spare_room {
            if {[dict get $group name] ne $name} {
                continue
            }
            lassign [dict get $group box] xlo ylo xhi yhi
            set centre_x [expr {($xlo + $xhi) / 2.0}]
            set centre_y [expr {($ylo + $yhi) / 2.0}]
            set room [odb::dbBlockage_create $block \
                [expr {round(($centre_x - $width / 2.0) * $dbu)}] [expr {round(($centre_y - $height / 2.0) * $dbu)}] \
                [expr {round(($centre_x + $width / 2.0) * $dbu)}] [expr {round(($centre_y + $height / 2.0) * $dbu)}]]
            $room setMaxDensity $density
            lappend spare_rooms $room
            puts [format "place: room for %s, %.1f by %.1f um at (%.1f %.1f), density at most %d%%" \
                $name $width $height $centre_x $centre_y $density]
        }
    }
}

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -skip_io -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

scan_stitch $scan_chains $sync_first

# A strong output register also drives the next scan input, where hold
# repair at its output would slow the port's path too. Each such scan
# input is put behind a buffer of its own, which hold repair may pad.
if {[info exists output_registers]} {
    set branches 0
    foreach {pattern master} $output_registers {
        foreach register [get_cells $pattern] {
            set net [get_nets -of_objects [get_pins [get_full_name $register]/QN]]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input && name == SI"]
            if {[llength $loads]} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
                    -buffer_name scan_branch_$branches -net_name scan_branch_net_$branches
                incr branches
            }
        }
    }
    puts "place: $branches scan inputs behind an output register buffered"
}

# ------------------------------------------------------------------
# Ports and repair
# ------------------------------------------------------------------

buffer_ports
global_placement -skip_io -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# The slack before timing repair goes to the log for the run record.
report_worst_slack -max
report_tns
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# A level with a spare plan (spare_plan in its setup, a script whose
# eco_c_spare_plan gives the groups) places them in free sites once the
# logic is legal. Each is fixed, so no later stage moves it.
if {[info exists spare_plan]} {
    # The room has served the placer, and the group takes it now.
    if {[info exists spare_rooms]} {
        foreach room $spare_rooms {
            odb::dbBlockage_destroy $room
        }
    }
    source flow/common/spares.tcl
    source $spare_plan
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    spare_sites_read [expr {max($sram_halo, $block_halo)}]
    foreach group [eco_c_spare_plan] {
        foreach name [spare_group [dict get $group name] [dict get $group box] [dict get $group mix]] {
            [$block findInst $name] setPlacementStatus FIRM
        }
    }
    puts "place: [spare_report $out_dir/3_place_spares.rpt] spare cells in [dict size $spare_groups] groups"
}

check_placement

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

source flow/common/report.tcl
