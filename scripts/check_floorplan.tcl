# ==================================================================
# check_floorplan.tcl  placed layout against floorplan and scan targets
# ==================================================================

set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)
set build_dir [file dirname $out_dir]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

set report_file [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : $out_dir}]/check_floorplan.rpt

source flow/$level/setup.tcl
source flow/common/scan.tcl
file delete -force $report_file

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
read_def $out_dir/3_place.def

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying edits from $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set results {}
set misses 0

proc record {name ok detail} {
    global results misses
    lappend results [list $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr misses
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set srams {}
set partitions {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $sram_masters} {
        lappend srams $inst
    } elseif {$name in $block_masters} {
        lappend partitions $inst
    } elseif {$name eq $tap_master} {
        lappend taps $inst
    } elseif {![$master isBlock]} {
        lappend cells $inst
    }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set zone_top [$core yMin]
foreach inst $partitions {
    set zone_top [expr {max($zone_top, [[$inst getBBox] yMax] + round($block_halo * $dbu))}]
}
set used 0.0
foreach inst [concat $cells $srams] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placeable [expr {[um [$core dx]] * [um [expr {[$core yMax] - $zone_top}]]}]
set utilization [expr {$used / $placeable}]
set low [expr {$target_util - $util_tolerance}]
record utilization [expr {$utilization >= $low && $utilization <= $util_limit}] \
    [format "%.1f %% of %.0f um2, allowed %.1f to %.1f %%" [expr {100 * $utilization}] $placeable [expr {100 * $low}] [expr {100 * $util_limit}]]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set keepouts {}
foreach inst $srams {
    set box [$inst getBBox]
    set halo [expr {round($sram_halo * $dbu) - 1}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $partitions]} {
    set zone_bottom [$core yMax]
    foreach inst $partitions {
        set zone_bottom [expr {min($zone_bottom, [[$inst getBBox] yMin])}]
    }
    lappend keepouts [list "partition zone" [$core xMin] [expr {$zone_bottom + 1}] [$core xMax] [expr {$zone_top - 1}]]
}
set intruders 0
set example ""
foreach inst [concat $cells $taps] {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout what x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$example eq ""} {
                set example "[$inst getName] in $what"
            }
        }
    }
}
record keepouts [expr {$intruders == 0}] "$intruders cells inside macro halos or the partition zone $example"

if {[llength $partitions]} {
    set boxes [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
    set widest 0.0
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set widest [expr {max($widest, [um [expr {[lindex $right 0] - [lindex $left 1]}]])}]
    }
    record channels [expr {$widest <= 12.0}] [format "widest channel %.2f um, at most 12 um" $widest]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set placed_ok 1
set detail ""
foreach inst [concat $srams $partitions] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set placed_ok 0
        set detail "[$inst getName] not fixed inside the die"
    }
    foreach other [concat $srams $partitions] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
                && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            set placed_ok 0
            set detail "[$inst getName] overlaps [$other getName]"
        }
    }
}
record macro_placement $placed_ok [expr {$detail eq "" ? "[llength $srams] register files, [llength $partitions] partitions" : $detail}]

# A register file has its pins on its west edge in R0 and on its east
# edge in MY. Each must face another register file across the logic
# between them, and that one must face back.
proc pin_direction {inst} {
    return [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
}
set facing_ok 1
set detail ""
foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} {
        set facing_ok 0
        set detail "[$inst getName] is [$inst getOrient]"
        continue
    }
    set box [$inst getBBox]
    set direction [pin_direction $inst]
    set partner ""
    set nearest 1e18
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set gap [expr {$direction > 0 ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap > 0 && $gap < $nearest} {
            set nearest $gap
            set partner $other
        }
    }
    if {$partner eq "" || [pin_direction $partner] != -$direction} {
        set facing_ok 0
        set detail "[$inst getName] ([$inst getOrient]) does not face a register file that faces back"
    }
}
record macro_orientation $facing_ok [expr {$detail eq "" ? "all R0 or MY, pins facing in pairs" : $detail}]

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------

set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set have [lindex [scan_port_side $block $name] 0]
    if {$have ne $want} {
        lappend wrong "$name on $have, wanted $want"
    }
}
record pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong edge [lindex $wrong 0]"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set reader [open signoff/$level.limits.toml]
set limits [read $reader]
close $reader
regexp {top_layer\s*=\s*"(M\d)"} $limits -> limit_layer
set top_index [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set layers_ok [expr {$top_layer eq $limit_layer && [lindex [split $signal_layers -] 1] eq $top_layer \
    && [lindex [split $clock_layers -] 1] eq $top_layer && [llength $high_pins] == 0}]
record routing_layers $layers_ok "signal $signal_layers, clock $clock_layers, limit $limit_layer, [llength $high_pins] pins above it"

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_rows [dict create]
foreach inst $taps {
    set box [$inst getBBox]
    dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far 0
set example ""
set limit [expr {$tap_limit * $dbu}]
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set best 1e18
    if {[dict exists $tap_rows [$box yMin]]} {
        foreach tap [dict get $tap_rows [$box yMin]] {
            set best [expr {min($best, abs($tap - $x))}]
        }
    }
    if {$best > $limit} {
        incr far
        if {$example eq ""} {
            set example [$inst getName]
        }
    }
}
record taps [expr {$far == 0}] "$far cells farther than $tap_limit um from a tap in their row $example"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Follows a net through buffers and inverters to the pins it feeds.
proc chain_loads {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend loads [list $iterm [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

# The port that drives a scan enable pin through buffers and an even
# number of inverters.
proc enable_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inversions % 2 ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set on_chain [dict create]
set lengths [dict create]
set chain_faults {}
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    set net [[$block findBTerm $scan_in] getNet]
    set count 0
    set last ""
    while 1 {
        if {$net eq "NULL"} {
            lappend chain_faults "$scan_in: chain ends on an open net"
            break
        }
        set loads [chain_loads $net]
        if {[lsearch -exact [lmap load $loads {lindex $load 1}] $scan_out] >= 0} {
            break
        }
        set next ""
        foreach load $loads {
            lassign $load iterm pin
            if {$pin eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            lappend chain_faults "$scan_in: broken after [expr {$last eq "" ? "the port" : [$last getName]}]"
            break
        }
        if {[dict exists $on_chain [$next getName]]} {
            lappend chain_faults "$scan_in: [$next getName] already on a chain"
            break
        }
        dict set on_chain [$next getName] $scan_in
        if {[scan_clock_root [$next findITerm CLK]] ne $clock} {
            lappend chain_faults "$scan_in: [$next getName] is not on $clock"
        }
        set last $next
        incr count
        set net [[$next findITerm QN] getNet]
    }
    if {$last ne "" && [string match $sync_first [$last getName]]} {
        lappend chain_faults "$scan_in: ends on synchronizer first stage [$last getName]"
    }
    dict lappend lengths $clock $count
}

proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [scan_driver $net]
    return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# An unused spare flop of the spare plan (spares.tcl names it
# spare_GROUP_SDFHx1_N) stays off the chains with its clock and scan
# enable on its group's low tie. Any other flop off the chains, or a
# spare that is not held so, is a fault.
set spare_pattern spare_*_SDFH*
set scan_flops 0
set spare_flops 0
set bad_enable 0
foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $on_chain $name]} {
        if {![string match $spare_pattern $name]} {
            lappend chain_faults "$name is on no chain"
        } elseif {![tied_low [$inst findITerm CLK]]} {
            lappend chain_faults "$name is a spare on no chain whose clock is not tied low"
        } elseif {![tied_low [$inst findITerm SE]]} {
            lappend chain_faults "$name is a spare on no chain whose scan enable is not tied low"
        } else {
            incr spare_flops
            continue
        }
    }
    incr scan_flops
    if {[enable_root [$inst findITerm SE]] ne $scan_enable} {
        incr bad_enable
    }
}
if {$bad_enable} {
    lappend chain_faults "$bad_enable scan flops without $scan_enable on SE"
}
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > max(2, 0.02 * [tcl::mathfunc::max {*}$counts])} {
        lappend chain_faults "$clock chains unbalanced: $counts"
    }
}
foreach fault [lrange $chain_faults 0 9] {
    puts "check: scan chains: $fault"
}
if {[llength $chain_faults] > 10} {
    puts "check: scan chains: [expr {[llength $chain_faults] - 10}] faults more"
}
record scan_chains [expr {[llength $chain_faults] == 0}] \
    "$scan_flops scan flops and $spare_flops unused spares, lengths [join [lmap {clock counts} $lengths {string cat $clock " " $counts}] {, }] [lindex $chain_faults 0]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set writer [open $report_file w]
foreach result $results {
    puts $writer [format "%-18s %-5s %s" {*}$result]
}
puts $writer [expr {$misses ? "floorplan check FAILED, $misses of [llength $results] checks" : "floorplan check passed, [llength $results] checks"}]
close $writer
puts [exec cat $report_file]
if {$misses} {
    exit 1
}
