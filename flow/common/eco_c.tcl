# ==================================================================
# eco_c.tcl  revision C ECO with spare cells on revision B
# ==================================================================

source flow/common/load.tcl
source flow/common/figures.tcl
source flow/common/spares.tcl
source flow/$level/clock.tcl
source flow/$level/eco.tcl
if {[file exists flow/$level/eco_c.tcl]} {
    source flow/$level/eco_c.tcl
}

set start_dir $build_dir/${level}_b
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach scene [string tolower $corners] {
    read_spef -corner $scene $start_dir/6_final_$scene.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc is_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Nets over the limit, worst first, each as {name slew}
proc slow_nets {limit} {
    set found {}
    foreach net [get_nets -hierarchical *] {
        set slew [net_slew $net]
        if {$slew > $limit} {
            lappend found [list [get_full_name $net] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc eco_log {text} {
    global eco_summary
    lappend eco_summary $text
    puts "eco: $text"
}
set eco_summary {}

# Counts by master stem, as "BUFx2 14, INVx2 1"
proc kinds {insts} {
    set count [dict create]
    foreach inst $insts {
        dict incr count [lindex [split [[$inst getMaster] getName] _] 0]
    }
    set words {}
    foreach stem [lsort [dict keys $count]] {
        lappend words "$stem [dict get $count $stem]"
    }
    return [expr {[llength $words] ? [join $words {, }] : "none"}]
}

proc find_insts {names what} {
    global block
    set insts {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: $what instance $name does not exist"
        }
        lappend insts $inst
    }
    return $insts
}

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

set start {}
set start_cells 0
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[is_cell $inst]} {
        incr start_cells
    }
}
set max_added [expr {int(floor($start_cells * $eco_max_new_cells))}]
set max_moved [expr {int(floor($start_cells * $eco_max_moved_cells))}]
eco_log [format "start %s, %d placed cells, at most %d added and %d moved, spares and kept cells apart" \
    $start_dir/6_final.odb $start_cells $max_added $max_moved]
eco_log [format "start worst hold %.1f ps at FF, worst setup %.1f ps at SS" \
    [worst_slack -min -scene ff] [worst_slack -max -scene ss]]

# Slews are judged with the scan case analysis lifted, as in revision
# B, since under it this timer reads the enable tree's slews far below
# sign-off's.
unset_case_analysis [get_ports [list $scan_enable scan_mode]]
set start_slow [slow_nets $eco_max_transition_ps]
set start_worst [lindex [slow_nets 0.0] 0]
eco_log [format "start %d nets over %d ps, worst %.1f ps on %s" [llength $start_slow] \
    $eco_max_transition_ps [lindex $start_worst 1] [lindex $start_worst 0]]
foreach item $start_slow {
    puts [format "  %-64s %.1f ps" {*}$item]
}

# The marks that the start keeps (the scan enable tree among them) are
# taken off for the edit and the repair, and put back after routing.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_insts [$inst getName]
        $inst setDoNotTouch 0
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
        $net setDoNotTouch 0
    }
}

# The incremental global route follows every edit from here on.
remove_fillers
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# ------------------------------------------------------------------
# Level edit
# ------------------------------------------------------------------

# The edit sees the start without fill, its marks lifted and the
# incremental global route open. Its new cells may stand at rough
# places, since they are legalized with the repair's, and its kept
# cells must stand legally where it puts them.
set edit_added {}
set edit_kept {}
set edit_moved {}
if {[llength [info procs eco_c_edit]]} {
    set edit [eco_c_edit]
    foreach key [dict keys $edit] {
        if {$key ni {added kept moved_by_design}} {
            error "eco: eco_c_edit returned the unknown key $key"
        }
    }
    set edit_added [find_insts [expr {[dict exists $edit added] ? [dict get $edit added] : {}}] added]
    set edit_kept [find_insts [expr {[dict exists $edit kept] ? [dict get $edit kept] : {}}] kept]
    set edit_moved [find_insts [expr {[dict exists $edit moved_by_design] ? [dict get $edit moved_by_design] : {}}] moved_by_design]
    foreach inst [concat $edit_added $edit_kept] {
        if {[dict exists $start [$inst getName]]} {
            error "eco: [$inst getName] is listed as new by eco_c_edit but is in the start"
        }
    }
    foreach inst $edit_kept {
        $inst setDoNotTouch 1
    }
    eco_log [format "edit added %d (%s), kept %d (%s), moved by design %d" \
        [llength $edit_added] [kinds $edit_added] [llength $edit_kept] [kinds $edit_kept] [llength $edit_moved]]
} else {
    eco_log "edit none"
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The tree's nets and the cells that drive them are kept from repair.
# A clock net over the limit may only have its driver resized in place.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [$iterm getInst]
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
foreach net $clock_nets {
    $net setDoNotTouch 1
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
eco_log [format "clock tree %d nets and %d cells kept, %d cells and %d nets of the start freed" \
    [llength $clock_nets] [llength $clock_cells] [llength $kept_insts] [llength $kept_nets]]

# In-place resize: the same stem in another threshold voltage, which
# has the same outline and pins.
proc clock_resize {net limit} {
    global db eco_clock_resize
    if {$eco_clock_resize ne "footprint"} {
        error "eco: clock net [$net getName] is over $limit ps and no resize is allowed"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(\w+)$} [$master getName] -> stem vt]} {
            continue
        }
        foreach other {L R} {
            set candidate [$db findMaster $stem$other]
            if {$other eq $vt || $candidate eq "NULL"
                || [$candidate getWidth] != [$master getWidth]
                || [$candidate getHeight] != [$master getHeight]
                || [llength [get_lib_cells -quiet [$candidate getName]]] == 0
                || [get_property [lindex [get_lib_cells [$candidate getName]] 0] dont_use]} {
                continue
            }
            $inst swapMaster $candidate
            if {[net_slew [get_nets [$net getName]]] <= $limit} {
                return [$inst getName]
            }
        }
        $inst swapMaster $master
    }
    error [format "eco: clock net %s stays at %.1f ps over the %d ps limit with every in-place size of its driver" \
        [$net getName] [net_slew [get_nets [$net getName]]] $limit]
}

set clock_resized {}
foreach net $clock_nets {
    if {[net_slew [get_nets [$net getName]]] > $eco_max_transition_ps} {
        lappend clock_resized [clock_resize $net $eco_max_transition_ps]
    }
}
eco_log [format "clock cells resized in place %d" [llength $clock_resized]]

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# Spares take free sites once the edit's cells stand, and are locked
# through legalization, so no other cell moves for them.
set spare_halo [expr {max($sram_halo, $block_halo)}]
spare_sites_read $spare_halo
set spare_names {}
if {[llength [info procs eco_c_spare_plan]]} {
    foreach group [eco_c_spare_plan] {
        lappend spare_names {*}[spare_group [dict get $group name] [dict get $group box] [dict get $group mix]]
    }
}
set spare_insts [find_insts $spare_names spare]
set spare_places {}
foreach inst $spare_insts {
    dict set spare_places [$inst getName] [$inst getLocation]
}
eco_log [format "spares %d in %d groups (%s)" [llength $spare_insts] [dict size $spare_groups] [kinds $spare_insts]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design -slew_margin $eco_slew_margin_pct

# Constraints again, with the case analysis, for hold
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Hold buffers come from the small buffers alone.
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
    if {[get_name $cell] ni $eco_hold_buffers} {
        lappend other_buffers $cell
    }
}
set_dont_use $other_buffers
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin_ps -skip_pin_swap -skip_gate_cloning {*}$hold_options
unset_dont_use $other_buffers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------

set apart [dict create]
foreach inst [concat $spare_insts $edit_kept $edit_added] {
    dict set apart [$inst getName] 1
}
set repair_added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        if {[is_cell $inst] && ![dict exists $apart $name]} {
            lappend repair_added $inst
        }
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 2]} {
        lappend resized $inst
    }
}
set added [concat $edit_added $repair_added]
set removed 0
dict for {name record} $start {
    if {[$block findInst $name] eq "NULL" && [lindex $record 2] ni $fill_cells} {
        incr removed
    }
}
eco_log [format "cells added %d: edit %d, repair %d (%s)" [llength $added] [llength $edit_added] \
    [llength $repair_added] [kinds $repair_added]]
eco_log [format "cells resized %d (%s), removed %d" [llength $resized] [kinds $resized] $removed]

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Only the edit's and the repair's new cells and resized cells of a
# new width may move. A cell swapped to another threshold voltage keeps
# its outline and its place. Every other cell, spares and kept cells
# included, is locked while the placer runs and gets its own status
# back after it.
set changed [dict create]
foreach inst $added {
    dict set changed [$inst getName] 1
}
foreach inst $resized {
    set start_master [$db findMaster [lindex [dict get $start [$inst getName]] 2]]
    if {[$start_master getWidth] != [[$inst getMaster] getWidth]} {
        dict set changed [$inst getName] 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || ![is_cell $inst]} {
        continue
    }
    lassign [dict get $start $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $inst
    }
}
set macros_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getLocation] ne [lindex [dict get $start [$inst getName]] 0]} {
        incr macros_moved
    }
}
set moved_by_design 0
set moved_resized 0
foreach inst $moved {
    if {$inst in $edit_moved} {
        incr moved_by_design
    } elseif {[dict exists $changed [$inst getName]]} {
        incr moved_resized
    }
}
set spares_moved 0
foreach inst $spare_insts {
    if {[$inst getLocation] ne [dict get $spare_places [$inst getName]]} {
        incr spares_moved
    }
}

set cell_area 0.0
set hold_area 0.0
set spare_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {![is_cell $inst]} {
        continue
    }
    incr cells
    set area [cell_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
foreach inst $spare_insts {
    set spare_area [expr {$spare_area + [cell_area $inst]}]
}
set hold_share [expr {$hold_area / $cell_area}]
set slvt_share [expr {double($slvt) / $cells}]
eco_log [format "cells moved %d (%d by design, %d other resized), macros moved %d, spares moved %d" \
    [llength $moved] $moved_by_design $moved_resized $macros_moved $spares_moved]
eco_log [format "kept %d, spares %d (%.2f%% of the start's cells, %.1f um2)" [llength $edit_kept] \
    [llength $spare_insts] [expr {100.0 * [llength $spare_insts] / $start_cells}] $spare_area]
eco_log [format "hold buffers %.1f of %.1f um2 (%.2f%%), SLVT cells %d of %d (%.2f%%)" \
    $hold_area $cell_area [expr {100 * $hold_share}] $slvt $cells [expr {100 * $slvt_share}]]

set faults {}
if {[llength $added] > $max_added} {
    lappend faults "[llength $added] cells added, over $max_added"
}
if {[llength $moved] > $max_moved} {
    lappend faults "[llength $moved] cells moved, over $max_moved"
}
if {$removed || $macros_moved || $spares_moved} {
    lappend faults "$removed cells removed, $macros_moved macros and $spares_moved spares moved"
}
if {$hold_share >= $eco_hold_area_share} {
    lappend faults [format "hold buffers at %.2f%% of the cell area" [expr {100 * $hold_share}]]
}
if {$slvt_share > $eco_slvt_share} {
    lappend faults [format "SLVT at %.2f%% of the cells" [expr {100 * $slvt_share}]]
}
foreach inst $clock_cells {
    set name [$inst getName]
    if {[dict exists $start $name] && $name ni $clock_resized
        && [[$inst getMaster] getName] ne [lindex [dict get $start $name] 2]} {
        lappend faults "clock cell $name changed to [[$inst getMaster] getName]"
    }
}
foreach inst [concat $spare_insts $edit_kept] {
    if {![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] lost its dont_touch"
    }
}
if {[llength $faults]} {
    write_db $out_dir/6_1_eco_place_rejected.odb
    error "eco: outside the bounds: [join $faults {; }]"
}
write_db $out_dir/6_1_eco_place.odb

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Every net on a new, resized or moved cell is routed again.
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

set touched [dict create]
foreach inst [concat $added $spare_insts $edit_kept $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted [dict size $touched]
destroy_wires [dict values $touched]

set congestion $out_dir/6_eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
    error "eco: global routing overflows, see $congestion"
}

# A routed block can stop the detailed router with DRT-1231 on a pin
# of a net that was not touched. That net's wires are destroyed as well
# and the route runs again.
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
            set inst [$block findInst [file dirname $word]]
            if {$net eq "NULL" && $inst ne "NULL"} {
                set iterm [$inst findITerm [file tail $word]]
                if {$iterm ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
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

# Marks of the start back on the cells and nets that remain. Spares
# and kept cells keep theirs.
foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
foreach name $kept_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach name $kept_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
foreach inst [concat $spare_insts $edit_kept] {
    $inst setDoNotTouch 1
}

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
unset_case_analysis [get_ports [list $scan_enable scan_mode]]
set end_slow [slow_nets $eco_max_transition_ps]
set worst_net [lindex [slow_nets 0.0] 0]
eco_log [format "end %d nets over %d ps, worst %.1f ps on %s" [llength $end_slow] \
    $eco_max_transition_ps [lindex $worst_net 1] [lindex $worst_net 0]]

spare_report $out_dir/6_final_spares.rpt
set summary [open $out_dir/6_final_eco.rpt w]
puts $summary [join $eco_summary \n]
close $summary
