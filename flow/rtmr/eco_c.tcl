# ==================================================================
# eco_c.tcl  rtmr revision C edits on revision B's layout
# ==================================================================

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set eco_c_patch_netlist  $build_dir/rtmr_c_patch/synth.v
set eco_c_revision       0x03
set eco_c_id_near        {20.0 214.0}
set eco_c_long_net_um    30
set eco_c_tap_net_um     8
set eco_c_edited_slew_ps 95
set eco_c_long_buffer    BUFx4_ASAP7_75t_R

# Output stage of the 72 transmit registers
set eco_c_tx_pattern     {u_tx_out.tx_data*}
set eco_c_tx_register    SDFHx4_ASAP7_75t_SL
set eco_c_scan_buffer    BUFx2_ASAP7_75t_R

# New flops of the patch and the existing flop whose clock leaf, scan
# enable and chain place each one shares
set eco_c_siblings {
    word          u_config_regs.u_status_crossing.word[90]
    sticky_block  u_config_regs.u_status_crossing.word[90]
    irq_mask      u_config_regs.irq_mask[3]
    irq_status    u_config_regs.irq_status[3]
}
set eco_c_register_names {
    word          {u_config_regs.u_status_crossing.word[%d]$_DFFE_PP_ 91}
    sticky_block  {u_config_regs.sticky_block[%d]$_SDFF_PP0_ 0}
    irq_mask      {u_config_regs.irq_mask[%d]$_SDFFE_PP0P_ 4}
    irq_status    {u_config_regs.irq_status[%d]$_SDFF_PP0_ 4}
}

# Patch inputs taken from the QN pin of an existing flop, and D-pin nets
# that the patch replaces
set eco_c_qn_inputs {
    reg_read_qn          u_ddc_target.reg_read
    reg_write_qn         u_ddc_target.reg_write
    offset_qn            {u_ddc_target.offset 8}
    reg_wdata_qn         {u_ddc_target.reg_wdata 8}
    block_fail_q_qn      {u_config_regs.block_fail_q 16}
    hk_running_core_qn   u_config_regs.u_sync_hk_reset.stage2
    request_qn           u_config_regs.u_status_crossing.request
    acknowledge_sync_qn  u_config_regs.u_status_crossing.u_sync_acknowledge.stage2
    holdoff_count_qn     {u_config_regs.u_status_crossing.holdoff_count 6}
    request_sync_qn      u_config_regs.u_status_crossing.u_sync_request.stage2
    acknowledge_qn       u_config_regs.u_status_crossing.acknowledge
}
set eco_c_d_replaced {
    tx_byte  {u_ddc_target.tx_byte 8}
    irq_n    u_config_regs.irq_n
}
set eco_c_nets {
    rst_hk_n    u_reset_sync_hk.rst_out_n
    rst_core_n  u_reset_sync_core.rst_out_n
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Flops go by their register name, without synthesis's type suffix
# and without escapes.
proc eco_c_register_index {} {
    global block eco_c_registers
    set eco_c_registers [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+$} $name {} name
        dict set eco_c_registers $name $inst
    }
}

# Names from the netlist keep their brackets escaped in the database,
# as the start's own flops do.
proc eco_c_escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_c_register {name} {
    global eco_c_registers
    if {![dict exists $eco_c_registers $name]} {
        error "eco: no flop $name in the start"
    }
    return [dict get $eco_c_registers $name]
}

proc eco_c_pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_c_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc eco_c_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Free sites of each row near a point: {x y length orient distance} in
# database units, nearest first, from the placed cells (fill is removed
# first). The rows' occupancy is taken in one pass.
proc eco_c_free_runs {near_x near_y reach} {
    global block
    set rows [$block getRows]
    set height [[lindex $rows 0] getBBox]
    set height [expr {[$height yMax] - [$height yMin]}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMax] < $near_y - $reach - $height || [$cell yMin] > $near_y + $reach + $height} {
            continue
        }
        for {set y [$cell yMin]} {$y < [$cell yMax]} {incr y $height} {
            dict lappend taken $y [list [$cell xMin] [$cell xMax]]
        }
    }
    set ranked {}
    foreach row $rows {
        set box [$row getBBox]
        if {abs([$box yMin] - $near_y) > $reach} {
            continue
        }
        set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        set x [$box xMin]
        set runs {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $x} {
                lappend runs [list $x [expr {$start - $x}]]
            }
            set x [expr {max($x, $end)}]
        }
        if {[$box xMax] > $x} {
            lappend runs [list $x [expr {[$box xMax] - $x}]]
        }
        foreach run $runs {
            lassign $run x length
            lappend ranked [list $x [$box yMin] $length [$row getOrient] \
                [expr {abs($x - $near_x) + abs([$box yMin] - $near_y)}]]
        }
    }
    return [lsort -integer -index 4 $ranked]
}

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

proc eco_c_edit {} {
    global block db dbu eco_c_patch_netlist eco_c_revision eco_c_id_near
    global eco_c_tx_pattern eco_c_tx_register eco_c_scan_buffer
    global eco_c_siblings eco_c_register_names eco_c_qn_inputs eco_c_d_replaced eco_c_nets
    global eco_c_long_net_um eco_c_tap_net_um eco_c_long_buffer eco_c_edited_slew_ps

    set added {}
    set kept {}
    set moved_by_design {}
    eco_c_register_index
    remove_fillers

    # --------------------------------------------------------------
    # Revision ID
    # --------------------------------------------------------------
    # Sixteen tie cells in one free run near the housekeeping logic,
    # each bit's high and low cell side by side.
    set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
    set tie_low  [$db findMaster TIELOx1_ASAP7_75t_L]
    set width [expr {[$tie_high getWidth] + [$tie_low getWidth]}]
    lassign $eco_c_id_near near_x near_y
    set near_x [expr {int($near_x * $dbu)}]
    set near_y [expr {int($near_y * $dbu)}]
    set run {}
    foreach candidate [eco_c_free_runs $near_x $near_y [expr {30 * $dbu}]] {
        if {[lindex $candidate 2] >= 8 * $width} {
            set run $candidate
            break
        }
    }
    if {$run eq ""} {
        error "eco: no free run of [expr {8 * $width}] units for the revision ID near $eco_c_id_near"
    }
    lassign $run x y length orient
    set revision_nets {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set high [odb::dbInst_create $block $tie_high [eco_c_escaped "u_revision_id.g_bit\[$bit\].u_tie_high"]]
        set low  [odb::dbInst_create $block $tie_low [eco_c_escaped "u_revision_id.g_bit\[$bit\].u_tie_low"]]
        foreach inst [list $high $low] {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            lappend kept [$inst getName]
        }
        set used [expr {($eco_c_revision >> $bit) & 1 ? $high : $low}]
        set pin  [expr {($eco_c_revision >> $bit) & 1 ? "H" : "L"}]
        set net [odb::dbNet_create $block "revision_id\[$bit\]"]
        [$used findITerm $pin] connect $net
        dict set revision_nets "revision_id\[$bit\]" $net
    }
    eco_log [format "revision ID 0x%02X: 16 tie cells in one run at (%.2f %.2f)" $eco_c_revision \
        [expr {[lindex $run 0] / double($dbu)}] [expr {$y / double($dbu)}]]

    # --------------------------------------------------------------
    # Patch ports
    # --------------------------------------------------------------
    set port_nets $revision_nets
    dict for {port source} $eco_c_qn_inputs {
        lassign $source name bits
        if {$bits eq ""} {
            dict set port_nets $port [eco_c_pin_net [eco_c_register $name] QN]
        } else {
            for {set bit 0} {$bit < $bits} {incr bit} {
                dict set port_nets "$port\[$bit\]" [eco_c_pin_net [eco_c_register "$name\[$bit\]"] QN]
            }
        }
    }
    dict for {port name} $eco_c_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name in the start"
        }
        dict set port_nets $port $net
    }

    # A replaced D net stays on the old logic and feeds the patch, and
    # the patch's output takes over the D pin.
    set d_pins {}
    dict for {port source} $eco_c_d_replaced {
        lassign $source name bits
        set flops {}
        if {$bits eq ""} {
            lappend flops $port $name
        } else {
            for {set bit 0} {$bit < $bits} {incr bit} {
                lappend flops "$port\[$bit\]" "$name\[$bit\]"
            }
        }
        foreach {bit_port flop} $flops {
            set iterm [[eco_c_register $flop] findITerm D]
            set old [$iterm getNet]
            $iterm disconnect
            set next [odb::dbNet_create $block "eco_c_[string map {[ _ ] {}} $bit_port]_next"]
            $iterm connect $next
            set suffix [string range $bit_port [string length [lindex [split $bit_port {[}] 0]] end]
            dict set port_nets "[lindex [split $bit_port {[}] 0]_d$suffix" $old
            dict set port_nets "[lindex [split $bit_port {[}] 0]_next$suffix" $next
            lappend d_pins $flop
        }
    }

    # --------------------------------------------------------------
    # Patch cells
    # --------------------------------------------------------------
    set text [read [set handle [open $eco_c_patch_netlist]]]
    close $handle
    set cell_pattern {\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|\S+)\s*\(([^;]*)\);}
    set internal [dict create]
    set new_flops {}
    set count 0
    foreach {match master_name inst_name pins} [regexp -all -inline $cell_pattern $text] {
        set inst_name [string trimleft $inst_name \\]
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: patch cell $inst_name has unknown master $master_name"
        }
        if {[regexp {^([a-z_]+)\[(\d+)\]\$} $inst_name -> register bit]} {
            lassign [dict get $eco_c_register_names $register] format offset
            set name [format $format [expr {$bit + $offset}]]
            set master [$db findMaster SDFHx1_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master [eco_c_escaped $name]]
            lappend new_flops $register $inst
        } else {
            set inst [odb::dbInst_create $block $master "eco_c_$inst_name"]
        }
        lappend added [$inst getName]
        incr count
        foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
            set net_name [string trim $net_name]
            if {[dict exists $port_nets $net_name]} {
                set net [dict get $port_nets $net_name]
            } elseif {$net_name in {clk_hk clk_core}} {
                continue
            } elseif {[regexp {^[A-Za-z_]} $net_name] && ![string match _*_ $net_name]} {
                error "eco: patch port $net_name has no net in the start"
            } else {
                if {![dict exists $internal $net_name]} {
                    dict set internal $net_name [odb::dbNet_create $block "eco_c_net[string map {_ {}} $net_name]"]
                }
                set net [dict get $internal $net_name]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $master_name has no pin $pin"
            }
            $iterm connect $net
        }
    }
    eco_log [format "patch: %d cells from %s, %d of them flops, %d D pins taken over" \
        $count $eco_c_patch_netlist [expr {[llength $new_flops] / 2}] [llength $d_pins]]

    # --------------------------------------------------------------
    # New flops: clock, scan enable and chain
    # --------------------------------------------------------------
    # Each group joins its sibling's clock leaf and scan enable, and is
    # stitched into the sibling's chain just ahead of it, so the chain
    # stays in one domain.
    dict for {register sibling_name} $eco_c_siblings {
        set sibling [eco_c_register $sibling_name]
        set clock [[$sibling findITerm CLK] getNet]
        set enable [[$sibling findITerm SE] getNet]
        set sibling_in [$sibling findITerm SI]
        set chain [$sibling_in getNet]
        $sibling_in disconnect
        foreach {group inst} $new_flops {
            if {$group ne $register} {
                continue
            }
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $chain
            set chain [eco_c_pin_net $inst QN]
        }
        $sibling_in connect $chain
    }

    # --------------------------------------------------------------
    # Places
    # --------------------------------------------------------------
    # Each new cell starts at the mean of the cells that it connects to.
    # Cells that connect only to other new cells settle over a few
    # rounds, and the placer legalizes them later.
    foreach name $added {
        set inst [$block findInst $name]
        $inst setLocation $near_x $near_y
    }
    for {set round 0} {$round < 8} {incr round} {
        foreach name $added {
            set inst [$block findInst $name]
            set places_x {}
            set places_y {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {$round == 0 && [lsearch -exact $added [$neighbour getName]] >= 0} {
                        continue
                    }
                    lassign [eco_c_centre $neighbour] cx cy
                    lappend places_x $cx
                    lappend places_y $cy
                }
            }
            if {[llength $places_x]} {
                $inst setLocation [expr {int([tcl::mathop::+ {*}$places_x] / double([llength $places_x]))}] \
                                  [expr {int([tcl::mathop::+ {*}$places_y] / double([llength $places_y]))}]
            }
            $inst setPlacementStatus PLACED
        }
    }

    # A patch net that crosses the strip, such as port 3's failed-block
    # flags on their way to the housekeeping logic, drives the patch's
    # loads through a buffer of its own placed at the driver, and so does
    # an existing net that the patch taps from a few microns away. Repair
    # works on estimates there, and without the buffers the extracted
    # slews came to 113 to 132 ps. The existing loads stay as they are.
    set patch_cells [dict create]
    foreach name $added {
        dict set patch_cells $name 1
    }
    set patch_nets [dict create]
    foreach name $added {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$iterm isOutputSignal]} {
                dict set patch_nets [$net getName] $net
            }
        }
    }
    set long_nets 0
    foreach net [dict values $patch_nets] {
        set driver ""
        set load_pins {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[dict exists $patch_cells [$inst getName]] || [string match eco_c_net* [$net getName]]} {
                lappend load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            } else {
                continue
            }
            lassign [eco_c_centre $inst] cx cy
            lappend xs $cx
            lappend ys $cy
        }
        if {$driver eq "" || ![llength $load_pins]} {
            continue
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set limit [expr {[string match eco_c_* [$net getName]] ? $eco_c_long_net_um : $eco_c_tap_net_um}]
        if {$span <= $limit} {
            continue
        }
        set buffer_name "eco_c_long_$long_nets"
        insert_buffer -buffer_cell $eco_c_long_buffer -load_pins $load_pins \
            -buffer_name $buffer_name -net_name "eco_c_long_net_$long_nets"
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
            set buffer [lindex [get_cells -quiet ${buffer_name}*] 0]
            if {$buffer eq ""} {
                error "eco: the buffer of [$net getName] was not found after insertion"
            }
            set buffer [$block findInst [get_full_name $buffer]]
            set buffer_name [$buffer getName]
        }
        lassign [eco_c_centre $driver] cx cy
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend added $buffer_name
        incr long_nets
    }
    eco_log "patch nets over $eco_c_long_net_um um, and existing nets tapped over $eco_c_tap_net_um um away, buffered at their driver: $long_nets"

    # --------------------------------------------------------------
    # Transmit output stage
    # --------------------------------------------------------------
    # Each transmit register becomes the strong SLVT scan flop, its
    # output inverter and port buffer move to SLVT, and the scan input
    # it drives gets a buffer of its own, so that hold repair there
    # leaves the port path alone.
    set strong [$db findMaster $eco_c_tx_register]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $eco_c_tx_pattern [string map {\\ {}} [$inst getName]]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 72} {
        error "eco: [llength $registers] transmit registers match $eco_c_tx_pattern, not 72"
    }
    set free_beside 0
    set branches 0
    set swapped {}
    foreach register $registers {
        set box [$register getBBox]
        set grow [expr {[$strong getWidth] - [[$register getMaster] getWidth]}]
        foreach candidate [eco_c_free_runs [$box xMax] [$box yMin] 0] {
            lassign $candidate x y length
            if {$x == [$box xMax] && $y == [$box yMin] && $length >= $grow} {
                incr free_beside
                break
            }
        }
        set qn [[$register findITerm QN] getNet]
        $register swapMaster $strong
        lappend moved_by_design [$register getName]
        foreach iterm [$qn getITerms] {
            set load [$iterm getInst]
            set master_name [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set buffer [odb::dbInst_create $block [$db findMaster $eco_c_scan_buffer] "eco_c_scan_branch_$branches"]
                set branch [odb::dbNet_create $block "eco_c_scan_branch_net_$branches"]
                $iterm disconnect
                $iterm connect $branch
                [$buffer findITerm A] connect $qn
                [$buffer findITerm Y] connect $branch
                lassign [eco_c_centre $register] cx cy
                $buffer setLocation $cx $cy
                $buffer setPlacementStatus PLACED
                lappend added [$buffer getName]
                incr branches
            } elseif {[regexp {^(INVx[0-9]+)_ASAP7_75t_[RL]$} $master_name -> stem]} {
                set inverter_out [[$load findITerm Y] getNet]
                foreach port_load [$inverter_out getITerms] {
                    set port_buffer [$port_load getInst]
                    if {[regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_[RL]$} [[$port_buffer getMaster] getName] -> buffer_stem]
                        && [llength [[[$port_buffer findITerm Y] getNet] getBTerms]]} {
                        $port_buffer swapMaster [$db findMaster ${buffer_stem}_ASAP7_75t_SL]
                        lappend swapped [$port_buffer getName]
                    }
                }
                $load swapMaster [$db findMaster ${stem}_ASAP7_75t_SL]
                lappend swapped [$load getName]
            }
        }
    }
    eco_log [format "output stage: 72 registers made %s, %d of them with %.3f um free beside, %d inverters and port buffers made SLVT, %d scan inputs buffered" \
        $eco_c_tx_register $free_beside [expr {([$strong getWidth] - [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]) / double($dbu)}] \
        [llength $swapped] $branches]

    # --------------------------------------------------------------
    # Drivers of the edited nets
    # --------------------------------------------------------------
    # Repair sees these nets through estimates until they are routed
    # again, and the extraction then read up to 5 ps more on existing
    # flop outputs that the patch taps. A driver whose net already reads
    # over the aim here takes its LVT twin, which has the same outline.
    set edited [dict create]
    foreach name [concat $added $moved_by_design $swapped] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set edited [$net getName] $net
            }
        }
    }
    estimate_parasitics -placement
    set stronger {}
    foreach net [dict values $edited] {
        if {[net_slew [get_nets [$net getName]]] <= $eco_c_edited_slew_ps} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[regexp {^(.*_ASAP7_75t_)R$} [[$driver getMaster] getName] -> stem]} {
                $driver swapMaster [$db findMaster ${stem}L]
                lappend stronger [$driver getName]
            }
        }
    }
    eco_log "drivers of edited nets over $eco_c_edited_slew_ps ps made LVT: [llength $stronger]"

    return [dict create added $added kept $kept moved_by_design $moved_by_design]
}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------
# Dense banks stand beside the housekeeping registers at the west end
# and in the logic island of each register-file pair, where a metal fix
# of the size of this revision's change would land. A thin spread covers
# the rest of the strip. About 1.5% of the top's cells in all.
set eco_c_bank_mix {
    SDFHx1_ASAP7_75t_R  6
    AO22x1_ASAP7_75t_R  3
    OA22x2_ASAP7_75t_R  3
    AO21x1_ASAP7_75t_R  2
    OA21x2_ASAP7_75t_R  2
    AND4x1_ASAP7_75t_R  2
    OR4x1_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    INVx2_ASAP7_75t_R   4
    BUFx2_ASAP7_75t_R   4
    BUFx4_ASAP7_75t_R   2
    HB2xp67_ASAP7_75t_R 2
    HB4xp67_ASAP7_75t_R 2
    TIEHIx1_ASAP7_75t_R 2
    TIELOx1_ASAP7_75t_R 2
}
set eco_c_spread_mix {
    SDFHx1_ASAP7_75t_R  1
    AO22x1_ASAP7_75t_R  1
    OA22x2_ASAP7_75t_R  1
    AND4x1_ASAP7_75t_R  1
    INVx2_ASAP7_75t_R   2
    BUFx2_ASAP7_75t_R   1
    HB2xp67_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}

proc eco_c_spare_plan {} {
    global block dbu eco_c_bank_mix eco_c_spread_mix
    set to_um [expr {1.0 / $dbu}]

    # Strip and register files
    set rams {}
    set strip_low 1e9
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "fakeregfile_64x64"} {
            lappend rams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
        }
    }
    set rams [lsort -integer -index 0 $rams]
    if {[llength $rams] != 4} {
        error "eco: [llength $rams] register files at the top, not 4"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rxport"} {
            set strip_low [expr {min($strip_low, [[$inst getBBox] yMax])}]
        }
    }
    set core [$block getCoreArea]
    set strip_low  [expr {max($strip_low, [$core yMin])}]
    set strip_high [$core yMax]
    set plan {}

    # West end, beside the housekeeping registers
    set west_right [expr {[lindex $rams 0 0] - 2 * $dbu}]
    lappend plan [dict create name bank_west \
        box [list [expr {([$core xMin] + 4 * $dbu) * $to_um}] [expr {$strip_low * $to_um + 6}] \
                  [expr {$west_right * $to_um}] [expr {$strip_high * $to_um - 2}]] \
        mix $eco_c_bank_mix]

    # Logic island of each pair
    foreach pair {0 1} {
        set left  [lindex $rams [expr {2 * $pair}]]
        set right [lindex $rams [expr {2 * $pair + 1}]]
        lappend plan [dict create name bank_island_$pair \
            box [list [expr {[lindex $left 1] * $to_um + 1}] [expr {[lindex $left 2] * $to_um}] \
                      [expr {[lindex $right 0] * $to_um - 1}] [expr {$strip_high * $to_um - 2}]] \
            mix $eco_c_bank_mix]
    }

    # Thin spread: the lower and upper half of the centre and of the
    # east end. The bands under the register files hold the north buses'
    # logic and have no free site for a flop.
    set middle [expr {($strip_low + $strip_high) / 2.0 * $to_um}]
    set centre_left  [expr {[lindex $rams 1 1] * $to_um + 1}]
    set centre_right [expr {[lindex $rams 2 0] * $to_um - 1}]
    set east_left    [expr {[lindex $rams 3 1] * $to_um + 1}]
    set east_right   [expr {[$core xMax] * $to_um - 4}]
    set spread_boxes [list \
        [list $centre_left [expr {$strip_low * $to_um + 0.3}] $centre_right $middle] \
        [list $centre_left $middle $centre_right [expr {$strip_high * $to_um - 2}]] \
        [list $east_left [expr {$strip_low * $to_um + 0.3}] $east_right $middle] \
        [list $east_left $middle $east_right [expr {$strip_high * $to_um - 2}]]]
    set index 0
    foreach box $spread_boxes {
        lappend plan [dict create name spread_$index box $box mix $eco_c_spread_mix]
        incr index
    }
    return $plan
}
