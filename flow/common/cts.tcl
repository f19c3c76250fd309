# ==================================================================
# cts.tcl  clock tree stage for either level
# ==================================================================

source flow/common/load.tcl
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

# ------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------

# The pins are taken off their nets here and hung on the register tree
# once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set root ""
    foreach pin $cts_macro_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            set root [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    if {$root ne ""} {
        lappend macro_clocks [list $inst $root]
    }
}
puts "cts: clock pins of [llength $macro_clocks] register files taken off"

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew_ps -max_slew $cts_max_slew_ps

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

    foreach iterm $pins {
        $iterm connect $feed
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $cts_macro_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
        incr index
    }
    puts "cts: [$inst getName] clocked from [$feed getName]"
}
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
repair_timing -hold -hold_margin $hold_margin_ps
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
