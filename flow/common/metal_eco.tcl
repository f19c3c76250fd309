# ==================================================================
# metal_eco.tcl  metal-only ECO with spare cells on a routed level
# ==================================================================

source flow/common/load.tcl
source flow/common/figures.tcl
source flow/$level/clock.tcl
source flow/$level/eco.tcl
source $::env(FLOW_EDIT)

set start_dir $::env(FLOW_START)
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach scene [string tolower $corners] {
    read_spef -corner $scene $start_dir/6_final_$scene.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_log {text} {
    global eco_summary
    lappend eco_summary $text
    puts "eco: $text"
}
set eco_summary {}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name does not exist"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_driver_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

# Every instance of the start, fill and taps included, with its place,
# orientation and master. None of them may change.
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
        [$inst getPlacementStatus]]
}
eco_log [format "start %s, %d instances" $start_dir/6_final.odb [dict size $start]]
eco_log [format "start worst hold %.1f ps at FF, worst setup %.1f ps at SS" \
    [worst_slack -min -scene ff] [worst_slack -max -scene ss]]

set spare_cells [dict create]
dict for {role name} $c1_spares {
    dict set spare_cells $role [find_inst $name]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

# Slews are read with the scan case analysis lifted, as sign-off reads
# the enable tree.
unset_case_analysis [get_ports [list $scan_enable scan_mode]]

# Driver, distance from the nearest spare that the edit connects to the
# net, and the net's slew at the slow corner.
proc tap_table {when} {
    global block c1_taps c1_connections spare_cells
    set lines {}
    foreach {label name driver_pin} $c1_taps {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: tapped net $name does not exist"
        }
        set driver [net_driver $net]
        set found [expr {$driver eq "NULL" ? "" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        if {$found ne $driver_pin} {
            error "eco: $name is driven by $found, not $driver_pin"
        }
        lassign [centre [$driver getInst]] dx dy
        set reach 1e9
        set spare ""
        foreach {role pin target} $c1_connections {
            if {$target ne $name || ![dict exists $spare_cells $role]} {
                continue
            }
            lassign [centre [dict get $spare_cells $role]] sx sy
            set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
            if {$distance < $reach} {
                set reach $distance
                set spare "[[dict get $spare_cells $role] getName]/$pin"
            }
        }
        lappend lines [format "%-6s %-12s %-22s %-26s %-20s %5.1f um %3d loads %6.1f ps  %s" $when $label $name \
            [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $reach \
            [expr {[llength [$net getITerms]] - 1}] [net_slew $name] $spare]
    }
    return $lines
}
set taps_before [tap_table before]
foreach line $taps_before {
    eco_log "tap $line"
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

# The spares and the nets of their ties carry dont_touch, which stops
# any change of their pins. It is lifted for the edit and put back.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_insts $inst
        $inst setDoNotTouch 0
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
        $net setDoNotTouch 0
    }
}

global_route -start_incremental

# Touched nets keep their wires. The incremental route replaces only
# what no longer fits their pins, which left fewer layers changed than
# destroying the wires of every touched net.
set touched [dict create]
set losing [dict create]
proc touch {net {lost 0}} {
    global touched losing
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
        if {$lost} {
            dict set losing [$net getName] $net
        }
    }
}

set new_nets [dict create]
set changed_pins 0
foreach {who pin target} $c1_connections {
    set inst [expr {[dict exists $spare_cells $who] ? [dict get $spare_cells $who] : [find_inst $who]}]
    set iterm [find_iterm $inst $pin]
    touch [$iterm getNet] 1
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {[string match new:* $target]} {
        set name [string range $target 4 end]
        if {![dict exists $new_nets $name]} {
            if {[$block findNet $name] ne "NULL"} {
                error "eco: net $name exists in the start"
            }
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        set net [dict get $new_nets $name]
    } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            error "eco: net $target does not exist"
        }
    }
    $iterm connect $net
    touch $net
    incr changed_pins
}
eco_log [format "connections %d pins, %d new nets" $changed_pins [dict size $new_nets]]

# Revision ID: each listed bit's net moves to the other cell of its pair.
set ties_gained {}
set ties_lost {}
foreach {bit cell} $c1_revision {
    set pair "u_revision_id.g_bit\[$bit\]"
    set other [expr {$cell eq "u_tie_low" ? "u_tie_high" : "u_tie_low"}]
    set from [find_inst $pair.$other]
    set to [find_inst $pair.$cell]
    set from_pin [net_driver_pin $from]
    set to_pin [net_driver_pin $to]
    set net [$from_pin getNet]
    if {$net eq "NULL" || [$to_pin getNet] ne "NULL"} {
        error "eco: revision bit $bit is not on $pair.$other alone"
    }
    $from_pin disconnect
    $to_pin connect $net
    touch $net 1
    lappend ties_gained [$to getName]
    lappend ties_lost [$from getName]
    eco_log "revision bit $bit moved from $pair.$other to $pair.$cell on [$net getName]"
}

foreach inst $kept_insts {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    if {[$block findNet [$net getName]] ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# ------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------

# No instance may be added, removed, moved, turned or resized.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend faults "$name added"
        continue
    }
    lassign [dict get $start $name] location orient master status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend faults "$name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend faults "$name resized to [[$inst getMaster] getName]"
    }
}
foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL"} {
        lappend faults "$name removed"
    }
}
if {[llength $faults]} {
    error "eco: outside a metal-only change: [join [lrange $faults 0 20] {; }]"
}

# A tie cell counts as a cell only while its output is on a net.
eco_log "tie cells gaining their first net: [join $ties_gained {, }]"
eco_log "tie cells losing their last net: [join $ties_lost {, }]"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

eco_log "nets touched [lsort [dict keys $touched]]"
eco_log "nets losing a pin [lsort [dict keys $losing]]"
set rerouted 0

set congestion $out_dir/6_eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
    error "eco: global routing overflows, see $congestion"
}

lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {1} {incr round} {
    if {![catch {
        detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -verbose 1
    } message]} {
        break
    }
    set stuck {}
    foreach line [split $message \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
            set net [$block findNet $word]
            if {$net ne "NULL"} {
                lappend stuck $net
            }
        }
    }
    set stuck [lsort -unique $stuck]
    if {$round > 3 || ![llength $stuck]} {
        error "eco: detailed route failed: $message"
    }
    eco_log "detailed route round $round stopped on [llength $stuck] nets without access, routed again"
    incr rerouted [destroy_wires $stuck]
    global_route -start_incremental
    global_route -end_incremental
}
if {![file exists $out_dir/6_eco_drc.rpt] || [file size $out_dir/6_eco_drc.rpt] > 0} {
    error "eco: the router left violations, see $out_dir/6_eco_drc.rpt"
}
eco_log [format "nets rerouted %d" $rerouted]

# ------------------------------------------------------------------
# Database, netlist and parasitics
# ------------------------------------------------------------------

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/6_final.v
write_sdc $out_dir/6_final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {ss tt ff} {
    write_spef $out_dir/6_final_$scene.spef
}
foreach scene [string tolower $corners] {
    read_spef -corner $scene $out_dir/6_final_$scene.spef
}

# ------------------------------------------------------------------
# Figures and reports
# ------------------------------------------------------------------

stage_figures 6_final extracted
eco_log [format "end worst hold %.1f ps at FF, worst setup %.1f ps at SS" \
    [worst_slack -min -scene ff] [worst_slack -max -scene ss]]
unset_case_analysis [get_ports [list $scan_enable scan_mode]]
foreach line [tap_table after] {
    eco_log "tap $line"
}
foreach name [dict keys $new_nets] {
    eco_log [format "new net %-28s %6.1f ps" $name [net_slew $name]]
}

set summary [open $out_dir/6_final_eco.rpt w]
puts $summary [join $eco_summary \n]
close $summary
