# ==================================================================
# spares.tcl  spare cell groups in free sites
# ==================================================================

# Occupied spans are kept for each row origin (y, in database units)
# as {low high} pairs in x. Macros take their halo with them.
proc spare_sites_read {halo_um} {
    global spare_rows spare_row_ys spare_row_height spare_used spare_groups
    set block [ord::get_db_block]
    set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]

    set spare_rows {}
    set spare_used [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set height [[$row getSite] getHeight]
        lappend spare_rows [list $y $height $x [[$row getBBox] xMax] [$row getSpacing] [$row getOrient]]
        dict set spare_used $y {}
    }
    if {![llength $spare_rows]} {
        error "spares: the block has no rows"
    }
    set spare_row_ys [lsort -integer -unique [dict keys $spare_used]]
    set spare_row_height [lindex $spare_rows 0 1]
    if {![info exists spare_groups]} {
        set spare_groups [dict create]
    }

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set extra [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        spare_take [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
            [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
    }
}

proc spare_take {xlo ylo xhi yhi} {
    global spare_row_ys spare_row_height spare_used
    set index [lsearch -sorted -integer -bisect $spare_row_ys [expr {$ylo - $spare_row_height}]]
    for {incr index} {$index < [llength $spare_row_ys]} {incr index} {
        set y [lindex $spare_row_ys $index]
        if {$y >= $yhi} {
            break
        }
        if {$y + $spare_row_height > $ylo} {
            dict lappend spare_used $y [list $xlo $xhi]
        }
    }
}

# Free spans of one row between xlo and xhi
proc spare_gaps {y xlo xhi} {
    global spare_used
    set gaps {}
    set edge $xlo
    foreach span [lsort -integer -index 0 [dict get $spare_used $y]] {
        lassign $span low high
        if {$high <= $edge} {
            continue
        }
        if {$low >= $xhi} {
            break
        }
        if {$low > $edge} {
            lappend gaps [list $edge $low]
        }
        set edge $high
    }
    if {$edge < $xhi} {
        lappend gaps [list $edge $xhi]
    }
    return $gaps
}

# Nearest legal place for a master inside a box, as {x y orient}, or an
# empty list when none is left.
proc spare_slot {master box cx cy} {
    global spare_rows
    lassign $box bxlo bylo bxhi byhi
    set width [$master getWidth]
    set best {}
    set best_distance {}
    foreach row $spare_rows {
        lassign $row y height x0 x1 step orient
        if {$y < $bylo || $y + $height > $byhi || $height != [$master getHeight]} {
            continue
        }
        foreach gap [spare_gaps $y [expr {max($x0, $bxlo)}] [expr {min($x1, $bxhi)}]] {
            lassign $gap low high
            set first [expr {$x0 + (($low - $x0 + $step - 1) / $step) * $step}]
            set last [expr {$x0 + (($high - $width - $x0) / $step) * $step}]
            if {$last < $first} {
                continue
            }
            set x [expr {$x0 + round(double($cx - $width / 2 - $x0) / $step) * $step}]
            set x [expr {min(max($x, $first), $last)}]
            set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $x $y $orient]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Output value of a tie cell (0 or 1), or an empty string for any other
proc spare_tie_value {master_name} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq ""} {
        error "spares: no Liberty cell for $master_name"
    }
    set value ""
    foreach pin [get_lib_pins -of_objects $cell] {
        switch -- [get_property $pin direction] {
            input {
                return ""
            }
            output {
                set value [string trim [get_property $pin function] {"' }]
            }
        }
    }
    return [expr {$value in {0 1} ? $value : ""}]
}

# ------------------------------------------------------------------
# Group
# ------------------------------------------------------------------

# A group takes mix (master -> count) into free sites of box (microns),
# nearest to point, or to the box centre. Wide masters go first, so
# the narrow ones fill in around them. Every input pin is held by the
# group's own low tie, the nearest where it has several: a flop's clock
# pin as well, so it never sees an edge and stays out of the tree and
# the timing. The high tie's output is left open for the rewiring,
# where a four-input AND or AO spare used with fewer inputs needs its
# other pins high. Outputs stay open.
proc spare_group {name box mix {point {}}} {
    global spare_groups
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    if {[dict exists $spare_groups $name]} {
        error "spares: group $name exists"
    }

    set area {}
    foreach value $box {
        lappend area [expr {round($value * $dbu)}]
    }
    lassign $area xlo ylo xhi yhi
    if {[llength $point]} {
        lassign $point cx cy
        set cx [expr {round($cx * $dbu)}]
        set cy [expr {round($cy * $dbu)}]
    } else {
        set cx [expr {($xlo + $xhi) / 2}]
        set cy [expr {($ylo + $yhi) / 2}]
    }

    set order {}
    dict for {master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        lappend order [list $master_name [$master getWidth] $count]
    }
    set order [lsort -integer -decreasing -index 1 [lsort -index 0 $order]]

    set insts {}
    set low_ties {}
    set stems [dict create]
    foreach item $order {
        lassign $item master_name width count
        set master [$db findMaster $master_name]
        set stem [lindex [split $master_name _] 0]
        set tie [spare_tie_value $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set slot [spare_slot $master $area $cx $cy]
            if {![llength $slot]} {
                error "spares: group $name has no free site left for $master_name in $box"
            }
            lassign $slot x y orient
            set number [expr {[dict exists $stems $stem] ? [dict get $stems $stem] : 0}]
            dict incr stems $stem
            set inst [odb::dbInst_create $block $master spare_${name}_${stem}_$number]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            spare_take $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]
            lappend insts $inst
            if {$tie eq "0"} {
                lappend low_ties $inst
            }
        }
    }
    if {![llength $low_ties]} {
        error "spares: group $name has no low tie cell"
    }

    # Ties
    set low_nets {}
    foreach tie $low_ties {
        set suffix [expr {[llength $low_nets] ? "_[llength $low_nets]" : ""}]
        set net [odb::dbNet_create $block spare_${name}_low$suffix]
        [spare_output $tie] connect $net
        lappend low_nets $net
    }
    foreach inst $insts {
        set net [lindex $low_nets [spare_nearest $inst $low_ties]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }

    # Kept from every later step
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    foreach net $low_nets {
        $net setDoNotTouch 1
    }

    set names {}
    foreach inst $insts {
        lappend names [$inst getName]
    }
    dict set spare_groups $name $names
    return $names
}

# Index of the nearest of a list of instances
proc spare_nearest {inst others} {
    lassign [$inst getLocation] x y
    set best 0
    set best_distance {}
    set index 0
    foreach other $others {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares: [$inst getName] has no output"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Each group's place (the box round its cells, in microns) and its
# cells by master, then the totals by master.
proc spare_report {file} {
    global spare_groups
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set totals [dict create]
    set lines {}
    dict for {name names} $spare_groups {
        set kinds [dict create]
        set xlo {}
        foreach inst_name $names {
            set inst [$block findInst $inst_name]
            set master_name [[$inst getMaster] getName]
            dict incr kinds $master_name
            dict incr totals $master_name
            set box [$inst getBBox]
            if {$xlo eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
            }
            set xlo [expr {min($xlo, [$box xMin])}]
            set ylo [expr {min($ylo, [$box yMin])}]
            set xhi [expr {max($xhi, [$box xMax])}]
            set yhi [expr {max($yhi, [$box yMax])}]
        }
        set mix {}
        foreach master_name [lsort [dict keys $kinds]] {
            lappend mix "[lindex [split $master_name _] 0] [dict get $kinds $master_name]"
        }
        lappend lines [format "%-10s %8.2f %8.2f %8.2f %8.2f %6d  %s" $name \
            [expr {$xlo / $dbu}] [expr {$ylo / $dbu}] [expr {$xhi / $dbu}] [expr {$yhi / $dbu}] \
            [llength $names] [join $mix {, }]]
    }

    set report [open $file w]
    puts $report [format "%-10s %8s %8s %8s %8s %6s  %s" group llx lly urx ury cells "cells by kind"]
    puts $report [join $lines \n]
    puts $report ""
    set count 0
    foreach master_name [lsort [dict keys $totals]] {
        puts $report [format "%-28s %6d" $master_name [dict get $totals $master_name]]
        incr count [dict get $totals $master_name]
    }
    puts $report [format "%-28s %6d in %d groups" total $count [dict size $spare_groups]]
    close $report
    return $count
}
