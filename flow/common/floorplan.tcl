# ==================================================================
# floorplan.tcl  floorplan stage for either level
# ==================================================================

source flow/common/load.tcl
source flow/common/scan.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file

source flow/$level/floorplan.tcl

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ------------------------------------------------------------------
# Port rows
# ------------------------------------------------------------------

# The taps cut the rows of the gap under the partitions into pieces.
# They are laid again across the whole core, with their own taps, and
# hold the buffers of the ports that run up to the partition pins,
# since sign-off wants a buffer at every port. The straps in the
# channels feed their rails, and the last row stays a row clear of the
# partitions, whose abstracts block M1.
if {[llength $block_masters]} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set gap_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $block_masters} {
            set gap_top [expr {min($gap_top, [[$inst getBBox] yMin])}]
        }
    }
    set site [[lindex [$block getRows] 0] getSite]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] <= $gap_top} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMax] <= $gap_top} {
            odb::dbInst_destroy $inst
        }
    }
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set tap_width [[$db findMaster $tap_master] getWidth]
    set sites [expr {[$core dx] / $site_width}]
    set tap_step [expr {int($tap_distance * [$block getDbUnitsPerMicron] / $site_width)}]
    set row_index 0
    for {set y [$core yMin]} {$y + 2 * $row_height <= $gap_top} {incr y $row_height} {
        set orient [expr {$row_index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block PORT_ROW_$row_index $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
        set places {}
        for {set step 0} {$step < $sites} {incr step $tap_step} {
            lappend places [expr {[$core xMin] + $step * $site_width}]
        }
        lappend places [expr {[$core xMin] + $sites * $site_width - $tap_width}]
        foreach x $places tap_index [lsearch -all $places *] {
            set tap [odb::dbInst_create $block [$db findMaster $tap_master] PORT_TAP_${row_index}_$tap_index]
            $tap setOrient $orient
            $tap setLocation $x $y
            $tap setPlacementStatus FIRM
        }
        incr row_index
    }
}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

source flow/common/pdn.tcl

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# A level that keeps another layout's pins (pin_source_def in its
# setup) moves each signal pin onto the place that the other layout's
# floorplan gave it, on the same layer. Every pin must be found there.
if {[info exists pin_source_def]} {
    set reader [open $pin_source_def]
    set text [read $reader]
    close $reader
    set start [string first "\nPINS " $text]
    set end [string first "\nEND PINS" $text]
    if {$start < 0 || $end < 0} {
        error "floorplan: no PINS section in $pin_source_def"
    }
    set places [dict create]
    foreach entry [lrange [split [string map [list "\n    - " "\x01"] [string range $text $start $end]] "\x01"] 1 end] {
        if {[string match "* + SPECIAL *" $entry]} {
            continue
        }
        if {[regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            if {$x1 + $x2 != 0 || $y1 + $y2 != 0} {
                error "floorplan: pin $name of $pin_source_def is not centred on its place"
            }
            dict set places [string map {"\\" ""} $name] [list $layer $x $y]
        }
    }
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {![dict exists $places $name]} {
            if {[info exists pin_new] && $name in $pin_new} {
                continue
            }
            error "floorplan: pin $name has no place in $pin_source_def"
        }
        lassign [dict get $places $name] layer x y
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    error "floorplan: pin $name is on [[$box getTechLayer] getName] here and on $layer in $pin_source_def"
                }
                set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
                set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
                set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                set tech_layer [$box getTechLayer]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $tech_layer {*}$rect
                if {$dx != 0 || $dy != 0} {
                    incr moved
                }
            }
        }
    }
    puts "floorplan: [dict size $places] pin places read from $pin_source_def, $moved pins moved onto them"

    # A new pin (pin_new) keeps the place that place_pins gave it where
    # no moved pin stands within a track of it, and otherwise takes the
    # nearest such place along its edge.
    if {[info exists pin_new]} {
        foreach name $pin_new {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "floorplan: new pin $name is not in the netlist"
            }
            set bpin [lindex [$bterm getBPins] 0]
            set new_box [lindex [$bpin getBoxes] 0]
            set tech_layer [$new_box getTechLayer]
            set pitch [$tech_layer getPitch]
            set rect [list [$new_box xMin] [$new_box yMin] [$new_box xMax] [$new_box yMax]]
            set others {}
            foreach other [$block getBTerms] {
                if {$other eq $bterm || [$other getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other_pin [$other getBPins] {
                    foreach box [$other_pin getBoxes] {
                        if {[$box getTechLayer] eq $tech_layer} {
                            lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            # Along the edge: x on a north or south pin, y on an east or west one.
            set die [$block getDieArea]
            set along [expr {([lindex $rect 1] <= [$die yMin] || [lindex $rect 3] >= [$die yMax]) ? "x" : "y"}]
            set placed 0
            for {set step 0} {$step < 400 && !$placed} {incr step} {
                foreach sign {1 -1} {
                    set shift [expr {$sign * $step * $pitch}]
                    lassign $rect x1 y1 x2 y2
                    if {$along eq "x"} {
                        set x1 [expr {$x1 + $shift}]
                        set x2 [expr {$x2 + $shift}]
                        if {$x1 < [$die xMin] || $x2 > [$die xMax]} {
                            continue
                        }
                    } else {
                        set y1 [expr {$y1 + $shift}]
                        set y2 [expr {$y2 + $shift}]
                        if {$y1 < [$die yMin] || $y2 > [$die yMax]} {
                            continue
                        }
                    }
                    set clear 1
                    foreach box $others {
                        lassign $box ox1 oy1 ox2 oy2
                        if {$ox1 < $x2 + $pitch && $x1 < $ox2 + $pitch && $oy1 < $y2 + $pitch && $y1 < $oy2 + $pitch} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        odb::dbBox_destroy $new_box
                        odb::dbBox_create $bpin $tech_layer $x1 $y1 $x2 $y2
                        set new_box [lindex [$bpin getBoxes] 0]
                        set placed 1
                        break
                    }
                }
            }
            if {!$placed} {
                error "floorplan: no free place for new pin $name on its edge"
            }
            puts "floorplan: new pin $name at ([$new_box xMin] [$new_box yMin]) on [[$new_box getTechLayer] getName]"
        }
    }
}

# ------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------

scan_swap $scan_enable
global_connect

report_design_area
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
