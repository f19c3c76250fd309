# ==================================================================
# scan.tcl  scan flop swap and chain stitching
# ==================================================================

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc scan_is_register {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]
}

proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_qn"]
        $qn connect $net
    }
    return $net
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The scan twin has two more pins, so the register is rebuilt under its
# own name rather than swapped in place.
proc scan_replace {block inst master} {
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    return $inst
}

# Swaps every DFFHQN for its SDFH twin and ties SE to the enable port.
# Returns the registers that have no twin.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $block $enable_port]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        set twin [scan_twin $name]
        if {$twin ne ""} {
            set scan_inst [scan_replace $block $inst [$db findMaster $twin]]
            [$scan_inst findITerm SE] connect $enable_net
            incr swapped
        } elseif {[scan_is_register $name] && ![string match SDFH* $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    puts "scan: $swapped registers swapped to scan flops, [llength $left] left without scan"
    foreach item [lrange $left 0 19] {
        puts "scan:   no scan twin: $item"
    }
    return $left
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Case analysis holds the scan enable in every mode that the flow times,
# so repair never sees the slew of its tree. Each buffer of the tree
# whose loads see more than the aim is sized up a step, and kept from
# later downsizing. Returns the worst slew left on the tree.
proc scan_enable_sizing {enable_port aim sizes {split 0} {inverter_sizes {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffers {}
    set nets [list [[$block findBTerm $enable_port] getNet]]
    # Inverter pairs that placement's repair put into the tree are
    # walked, sized and kept as well where the level lists their sizes,
    # since repair under the case analysis shrinks them to the smallest.
    set stages [expr {[llength $inverter_sizes] ? {^(BUF|INV)} : {^BUF}}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp $stages [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }

    for {set round 0} {$round < [llength $sizes]} {incr round} {
        estimate_parasitics -placement
        set worst 0.0
        set resized 0
        foreach inst [concat [list ""] $buffers] {
            if {$inst eq ""} {
                set net [[$block findBTerm $enable_port] getNet]
            } else {
                set net [[$inst findITerm Y] getNet]
            }
            set slew 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set slew [expr {max($slew, [get_property $pin slew_max])}]
                }
            }
            set worst [expr {max($worst, $slew)}]
            if {$inst eq "" || $slew <= $aim} {
                continue
            }
            set master [[$inst getMaster] getName]
            regexp {_ASAP7_75t_(\w+)$} $master -> vt
            set stem [lindex [split $master _] 0]
            set steps [expr {[string match INV* $stem] ? $inverter_sizes : $sizes}]
            set next [lsearch -exact $steps $stem]
            if {$next >= 0 && $next < [llength $steps] - 1} {
                $inst swapMaster [$db findMaster [lindex $steps $next+1]_ASAP7_75t_$vt]
                incr resized
            } elseif {$split && ![string match INV* $stem]} {
                # A net still over the aim behind the largest buffer is
                # split: its loads farther from the driver than the middle
                # one go behind a new buffer of the same size.
                lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {
                        lassign [$iterm getAvgXY] found x y
                        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
                            [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $iterm]
                    }
                }
                set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
                set sum_x 0.0
                set sum_y 0.0
                foreach load $far {
                    set sum_x [expr {$sum_x + [lindex $load 1]}]
                    set sum_y [expr {$sum_y + [lindex $load 2]}]
                }
                set dbu [$block getDbUnitsPerMicron]
                set name scan_enable_split_[llength $buffers]
                insert_buffer -buffer_cell $master -load_pins [lmap load $far {lindex $load 3}] \
                    -location [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]] \
                    -buffer_name $name -net_name ${name}_net
                foreach iterm [[[lindex $far 0 4] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend buffers [$iterm getInst]
                    }
                }
                incr resized
            }
        }
        puts [format "scan: enable tree of %d buffers, worst slew %.1f, %d sized up or split" [llength $buffers] $worst $resized]
        if {!$resized} {
            break
        }
    }
    foreach inst $buffers {
        set_dont_touch [get_cells [$inst getName]]
    }
    return $worst
}

# ------------------------------------------------------------------
# Clock domain of a register
# ------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock
# gates to the clock port. Returns "" where the walk ends elsewhere.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_side {block port} {
    set box [[$block findBTerm $port] getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
        left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
    set side bottom
    set best 1e18
    foreach {name gap} $gaps {
        if {$gap < $best} {
            set best $gap
            set side $name
        }
    }
    return [list $side $x $y]
}

# The register that a synchronizer's first stage feeds, directly or
# through one buffer or inverter.
proc scan_sync_partner {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach hop {0 1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                return $load
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$load findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Orders one clock's registers into chains by location. Each chain
# takes a slice of the breadth along its pins' edge, runs away from the
# edge on the half nearer its input and back on the other half.
proc scan_order {units chain_count side} {
    set along [expr {$side in {bottom top} ? 0 : 1}]
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 0]]
    }
    set sorted [lsort -real -index [expr {1 + $along}] $units]
    set slices {}
    set slice {}
    set taken 0
    set index 1
    foreach unit $sorted {
        lappend slice $unit
        incr taken [llength [lindex $unit 0]]
        if {$taken >= $index * $total / double($chain_count) && $index < $chain_count} {
            lappend slices $slice
            set slice {}
            incr index
        }
    }
    lappend slices $slice
    return $slices
}

proc scan_leg {units side along_descending depth_descending bin} {
    set along [expr {$side in {bottom top} ? 1 : 2}]
    set depth [expr {$side in {bottom top} ? 2 : 1}]
    set sign [expr {$side in {top right} ? -1 : 1}]
    set rows [dict create]
    foreach unit $units {
        dict lappend rows [expr {int(floor($sign * [lindex $unit $depth] / $bin))}] $unit
    }
    set keys [lsort -integer [expr {$depth_descending ? "-decreasing" : "-increasing"}] [dict keys $rows]]
    set result {}
    set flip $along_descending
    foreach key $keys {
        set direction [expr {$flip ? "-decreasing" : "-increasing"}]
        lappend result {*}[lsort -real $direction -index $along [dict get $rows $key]]
        set flip [expr {!$flip}]
    }
    return $result
}

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Hands the scan output port to the last register of a chain. The
# synthesized port is tied low, directly or behind a port buffer.
proc scan_drive_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq "NULL"} {
        $bterm connect $net
        return
    }
    set driver [scan_driver $old]
    set tie ""
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set input [$inst findITerm A]
            set tie_net [$input getNet]
            scan_connect $input $net
            if {$tie_net ne "NULL"} {
                set tie [scan_driver $tie_net]
            }
        } elseif {[string match TIE* $master]} {
            $bterm disconnect
            $bterm connect $net
            set tie $driver
        } else {
            error "scan: $port is driven by [$inst getName] ($master)"
        }
    } else {
        $bterm disconnect
        $bterm connect $net
    }
    if {$tie ne ""} {
        set tie_inst [$tie getInst]
        set tie_net [$tie getNet]
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy $tie_inst
            odb::dbNet_destroy $tie_net
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

proc scan_stitch {chains sync_pattern} {
    set block [ord::get_db_block]
    set bin [expr {4 * 0.27 * [$block getDbUnitsPerMicron]}]

    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        dict lappend by_clock $root $inst
    }

    set report {}
    foreach clock [lsort -unique [lmap chain $chains {lindex $chain 2}]] {
        set mine {}
        foreach chain $chains {
            if {[lindex $chain 2] eq $clock} {
                lappend mine $chain
            }
        }
        if {![dict exists $by_clock $clock]} {
            error "scan: no scan registers on $clock"
        }
        set registers [dict get $by_clock $clock]

        # synchronizer pairs travel together
        set paired [dict create]
        set units {}
        foreach inst $registers {
            if {[string match $sync_pattern [$inst getName]]} {
                set partner [scan_sync_partner $inst]
                if {$partner ne ""} {
                    dict set paired $partner 1
                    lappend units [concat [list [list $inst $partner]] [scan_centre $inst]]
                    continue
                }
                puts "scan: warning, [$inst getName] has no second stage in the chain"
            }
        }
        foreach inst $registers {
            if {[dict exists $paired $inst]} {
                continue
            }
            if {[string match $sync_pattern [$inst getName]] && [scan_sync_partner $inst] ne ""} {
                continue
            }
            lappend units [concat [list [list $inst]] [scan_centre $inst]]
        }

        set ports {}
        foreach chain $mine {
            lassign $chain scan_in scan_out
            lassign [scan_port_side $block $scan_in] side x y
            lappend ports [list $chain $side $x $y]
        }
        set side [lindex $ports 0 1]
        set along [expr {$side in {bottom top} ? 2 : 3}]
        set ports [lsort -real -index $along $ports]
        set slices [scan_order $units [llength $ports] $side]

        foreach port $ports slice $slices {
            lassign [lindex $port 0] scan_in scan_out
            set along_in  [lindex [scan_port_side $block $scan_in] [expr {$along - 1}]]
            set along_out [lindex [scan_port_side $block $scan_out] [expr {$along - 1}]]
            set axis [expr {$side in {bottom top} ? 1 : 2}]
            set values [lsort -real [lmap unit $slice {lindex $unit $axis}]]
            set median [lindex $values [expr {[llength $values] / 2}]]
            set low {}
            set high {}
            foreach unit $slice {
                if {[lindex $unit $axis] < $median} {
                    lappend low $unit
                } else {
                    lappend high $unit
                }
            }
            if {$along_in <= $along_out} {
                set out_leg [scan_leg $low $side 0 0 $bin]
                set back_leg [scan_leg $high $side 0 1 $bin]
            } else {
                set out_leg [scan_leg $high $side 1 0 $bin]
                set back_leg [scan_leg $low $side 1 1 $bin]
            }

            set order {}
            foreach unit [concat $out_leg $back_leg] {
                lappend order {*}[lindex $unit 0]
            }
            set net [scan_port_net $block $scan_in]
            foreach inst $order {
                scan_connect [$inst findITerm SI] $net
                set net [scan_output_net $block $inst]
            }
            scan_drive_output $block $scan_out $net
            lappend report [list $scan_in $scan_out $clock [llength $order]]
            puts "scan: chain $scan_in -> $scan_out on $clock, [llength $order] registers"
        }
    }
    return $report
}
