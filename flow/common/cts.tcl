# ==================================================================
# cts.tcl  clock tree stage for either level
# ==================================================================

source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/clock_view.tcl
source flow/common/figures.tcl

read_db $out_dir/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
source flow/$level/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets of the tree below a root net that drive no further tree buffer.
proc clock_leaf_nets {net} {
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend below {*}[clock_leaf_nets [$output getNet]]
            }
        }
    }
    if {![llength $below]} {
        return [list $net]
    }
    return $below
}

# Nets from each partition clock pin up to the clock port, and the
# loads on them that lead to no partition.
proc clock_strip_branches {block block_masters clock_pin} {
    set on_path {}
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_masters} {
            continue
        }
        set net [[$inst findITerm $clock_pin] getNet]
        while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            set driver [clock_net_driver $net]
            if {$driver eq ""} {
                break
            }
            dict set on_path [[$driver getInst] getName] 1
            set net "NULL"
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
    }
    set branches {}
    dict for {name net} $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $on_path [$inst getName]] || [[$inst getMaster] getName] in $block_masters} {
                continue
            }
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
        if {[llength $pins]} {
            lappend branches $pins
        }
    }
    return $branches
}

# Mean arrival of the partitions' registers less that of the level's
# own registers, at one corner.
proc partition_clock_gap {clock scene lib_file} {
    global block_masters sram_masters
    set own {}
    set inside {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master in $block_masters} {
            set time [partition_arrival $pin $clock $lib_file $scene]
            if {$time ne ""} {
                lappend inside $time
            }
        } elseif {$master ni $sram_masters} {
            set time [clock_pin_arrival $pin $clock $scene]
            if {$time ne ""} {
                lappend own $time
            }
        }
    }
    if {![llength $own] || ![llength $inside]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$inside] / [llength $inside] - [tcl::mathop::+ {*}$own] / [llength $own]}]
}

# ------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------

# The pins are taken off their nets here and hung on the register tree
# once it stands. Where a level gates its register files' clocks
# (cts_macro_gates in its clock settings), a pin that a clock gate
# drives stays on the gate, whose output the tree builder treats as a
# gated branch.
set macro_clocks {}
set gated_pins 0
set keep_gated [expr {[info exists cts_macro_gates] && $cts_macro_gates}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set root ""
    foreach pin $cts_macro_pins {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [clock_net_driver $net]
        if {$keep_gated && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            incr gated_pins
            continue
        }
        set root [$net getName]
        $iterm disconnect
    }
    if {$root ne ""} {
        lappend macro_clocks [list $inst $root]
    }
}
puts "cts: clock pins of [llength $macro_clocks] register files taken off, $gated_pins left on their clock gates"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

# A level may widen the leaves (cts_options in its clock settings).
set cts_more [expr {[info exists cts_options] ? $cts_options : {}}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew_ps -max_slew $cts_max_slew_ps {*}$cts_more

# ------------------------------------------------------------------
# Register file clock pins back on the tree
# ------------------------------------------------------------------

# Each clock pin of a register file weighs 25 fF, more than a whole
# leaf of registers. Each pin therefore gets a buffer of its own on the
# net that feeds the nearest leaf buffer, so that it stands at the depth
# of the leaves and is clocked with the registers around it.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $macro_clocks {
    lassign $entry inst root_name
    set pins [lmap pin $cts_macro_pins {$inst findITerm $pin}]
    lassign [[lindex $pins 0] getAvgXY] found x y

    set feed [$block findNet $root_name]
    set best_distance -1
    foreach net [clock_leaf_nets $feed] {
        set driver [clock_net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set feed [$input getNet]
                }
            }
        }
    }

    # A level may clock its register files earlier, from a net this
    # many buffers above the leaves (cts_macro_lift in its clock
    # settings). The buffer then stands halfway to that net's driver,
    # since a long wire at the macro's pin broke the slew limit.
    set midway ""
    if {[info exists cts_macro_lift]} {
        for {set step 0} {$step < $cts_macro_lift} {incr step} {
            set driver [clock_net_driver $feed]
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set above ""
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set above [$input getNet]
                }
            }

            # A clock gate's output stays unloaded: its cell is weak.
            set above_driver [expr {$above eq "" ? "" : [clock_net_driver $above]}]
            if {$above_driver eq "" || ![regexp {^(BUF|INV)} [[[$above_driver getInst] getMaster] getName]]} {
                break
            }
            set feed $above
        }
        set driver [clock_net_driver $feed]
        if {$driver ne ""} {
            set midway [lrange [$driver getAvgXY] 1 2]
        }
    }

    foreach iterm $pins {
        $iterm connect $feed
        lassign [$iterm getAvgXY] found x y
        if {$midway ne ""} {
            lassign $midway driver_x driver_y
            set x [expr {($x + $driver_x) / 2}]
            set y [expr {($y + $driver_y) / 2}]
        }
        insert_buffer -buffer_cell $cts_macro_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
        incr index
    }
    puts "cts: [$inst getName] clocked from [$feed getName]"
}
detailed_placement

# ------------------------------------------------------------------
# Partition balance
# ------------------------------------------------------------------

# The tree builder balances a partition by its view, but has left the
# partitions' registers up to 50 ps after the strip's. The scan inputs
# of a partition come straight from the ports and can't take hold
# buffers at this level, so a late partition misses hold there. While
# the partitions are later at either corner by more than half a buffer,
# every branch of the tree that leaves a partition's path gets one
# buffer more.
if {[llength $block_masters]} {
    for {set round 0} {$round < $cts_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set gap -1e9
        foreach scene [string tolower $corners] {
            set lib_file [lindex [dict get $block_libs [string toupper $scene]] 0]
            set lag [partition_clock_gap $cts_block_clock $scene $lib_file]
            puts [format "cts: partitions' registers %.1f ps after the level's own at %s" $lag $scene]
            set gap [expr {max($gap, $lag)}]
        }
        if {$gap < $cts_balance_step_ps / 2} {
            break
        }
        foreach pins [clock_strip_branches $block $block_masters $cts_block_clock] {
            insert_buffer -buffer_cell $cts_balance_buffer -load_pins $pins \
                -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index
            incr index
        }
        detailed_placement
    }
}

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# The constraints read below put the case analysis back.
unset_case_analysis [get_ports [list $scan_enable scan_mode]]
# A level may split the enable's nets that the largest buffer can't
# drive within the aim (scan_enable_split in its clock settings), and
# size the tree's inverters too (scan_enable_inverters).
scan_enable_sizing $scan_enable $scan_enable_slew_ps $scan_enable_buffers \
    [expr {[info exists scan_enable_split] ? $scan_enable_split : 0}] \
    [expr {[info exists scan_enable_inverters] ? $scan_enable_inverters : {}}]
detailed_placement

# ------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin_ps
# A level may narrow hold repair to the ends that miss the margin
# (FLOW_HOLD_OPTIONS, from the tool settings).
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin_ps {*}$hold_options
repair_timing -setup -setup_margin $setup_margin_ps

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def

stage_figures 4_cts placement
