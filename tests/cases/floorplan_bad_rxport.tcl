# ==================================================================
# floorplan_bad_rxport.tcl  placed rxport with floorplan faults
# ==================================================================

set block [ord::get_db_block]

# West register file turned to R0, so its pins face the die edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set box [$inst getBBox]
        if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
            set x [$box xMin]
            set y [$box yMin]
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            break
        }
    }
}

# A north-edge output moved to the south edge
set bpin [lindex [[$block findBTerm {lane_char[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 24}] 84

# One chain cut at the hundredth scan flop of the netlist
set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SI] disconnect
        break
    }
}

# A register dropped into a register file's halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set sram_box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$sram_box xMax] + 108}] [expr {[$sram_box yMin] + 270}]
        break
    }
}
