# ==================================================================
# power.tcl  early power and static drop at placement
# ==================================================================

source flow/common/load.tcl

read_db $out_dir/3_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which the drop analysis
# refuses. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# Received characters are taken as random, a toggle every other cycle
# on each bit. Other inputs change rarely, and the timer carries the
# activity through the logic from there.
set_power_activity -input -activity 0.05
set_power_activity -input_ports [get_ports $power_data_ports] -activity 0.5

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The macro figures of the views are replaced by the budgets of the
# register files and partitions.
report_power > $out_dir/3_place_power_cells.rpt
set reader [open $out_dir/3_place_power_cells.rpt]
set cells_w 0.0
while {[gets $reader line] >= 0} {
    if {[lindex $line 0] in {Sequential Combinational Clock}} {
        set cells_w [expr {$cells_w + [lindex $line 4]}]
    }
}
close $reader

# The clock tree is not built yet. Its wires and buffers are taken to
# switch twice the capacitance of the clock pins they drive.
set clock_pin_ff 0.0
foreach pin [get_pins -hierarchical */CLK] {
    set clock_pin_ff [expr {$clock_pin_ff + [get_property [get_property $pin liberty_port] capacitance]}]
}
set period_ps [get_property [lindex [all_clocks] 0] period]
set tree_w [expr {2 * $clock_pin_ff * 1e-15 * $supply_volts * $supply_volts / ($period_ps * 1e-12)}]

set added_w 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power_mw $master]} {
        set watts [expr {[dict get $sram_power_mw $master] / 1000.0}]
    } elseif {[dict exists $block_power_mw $master]} {
        set watts [expr {[dict get $block_power_mw $master] / 1000.0}]
    } else {
        continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set added_w [expr {$added_w + $watts}]
}
set total_w [expr {$cells_w + $tree_w + $added_w}]
set core [$block getCoreArea]
set core_mm2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu) / 1e6}]

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# A partition is fed where the top's M7 straps will cross its M6 pins.
# The top is fed at a flip-chip bump array with VDD and VSS in
# alternate columns, VDD first.
proc feed_points {net volts} {
    global block dbu feed
    set points {}
    lassign $feed kind pitch size
    if {$kind eq "straps"} {
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getName] ne $net} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    for {set x [expr {[$box xMin] / double($dbu) + $pitch / 2}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
                        lappend points [list $x $y $size $volts]
                    }
                }
            }
        }
    } else {
        set die [$block getDieArea]
        set width [expr {[$die dx] / double($dbu)}]
        set height [expr {[$die dy] / double($dbu)}]
        set parity [expr {$net eq "VDD" ? 0 : 1}]
        set column 0
        for {set x [bump_origin $width]} {$x < $width} {set x [expr {$x + $pitch}]} {
            if {$column % 2 == $parity} {
                for {set y [bump_origin $height]} {$y < $height} {set y [expr {$y + $pitch}]} {
                    lappend points [list $x $y $size $volts]
                }
            }
            incr column
        }
    }
    return $points
}

# ------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------

set figures [open $out_dir/3_place_power.rpt w]
puts $figures [format "%-24s %10.2f mW" cell_power [expr {1000 * $cells_w}]]
puts $figures [format "%-24s %10.2f mW" clock_tree_allowance [expr {1000 * $tree_w}]]
puts $figures [format "%-24s %10.2f mW" macro_power [expr {1000 * $added_w}]]
puts $figures [format "%-24s %10.2f mW" total_power [expr {1000 * $total_w}]]
puts $figures [format "%-24s %10.2f W/mm2" power_density [expr {$total_w / $core_mm2}]]
foreach net {VDD VSS} volts [list $supply_volts 0] {
    set points [feed_points $net $volts]
    set writer [open $out_dir/3_place_$net.sources.csv w]
    foreach point $points {
        puts $writer [join $point ", "]
    }
    close $writer
    analyze_power_grid -net $net -vsrc $out_dir/3_place_$net.sources.csv \
        -voltage_file $out_dir/3_place_$net.voltage.csv -error_file $out_dir/3_place_$net.grid.rpt
    set worst 0.0
    set reader [open $out_dir/3_place_$net.voltage.csv]
    gets $reader
    while {[gets $reader line] >= 0} {
        set value [string trim [lindex [split $line ,] end]]
        set drop [expr {$net eq "VDD" ? $supply_volts - $value : $value}]
        if {$drop > $worst} {
            set worst $drop
        }
    }
    close $reader
    puts $figures [format "%-24s %10.2f mV %6.2f %% of %.2f V, limit %.1f %%, %d feed points" ${net}_drop \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] $supply_volts $ir_limit_pct [llength $points]]
}
close $figures
puts [exec cat $out_dir/3_place_power.rpt]
