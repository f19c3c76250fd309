# ==================================================================
# floorplan.tcl  rxport outline, register files and pins
# ==================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The area counts every register at the size of its scan twin, since
# the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The outline is frozen at the size that the first routed netlist took
# at the target, so a later netlist must still fit it. The core stands
# a row pair inside the die, so the outer rails stay inside the outline.
set core_width [expr {$outline_width - 2 * $core_margin}]
set core_height [expr {$outline_height - 2 * $core_margin}]
set start_util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, outline %.2f x %.2f um, utilization %.1f %%" \
    $cell_area $macro_area $core_width $core_height $outline_width $outline_height [expr {100 * $start_util}]]
if {$start_util > $target_util + $util_tolerance} {
    error [format "floorplan: the netlist needs %.1f %% of the frozen core, over %.0f %%" \
        [expr {100 * $start_util}] [expr {100 * ($target_util + $util_tolerance)}]]
}

initialize_floorplan -die_area [list 0 0 $outline_width $outline_height] \
    -core_area [list $core_margin $core_margin [expr {$outline_width - $core_margin}] [expr {$outline_height - $core_margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------

# Lanes 0 and 1 stand against the west edge and lanes 2 and 3 against
# the east edge, stacked down from the north edge in lane order. The
# pins face the lane logic in the middle: MY on the west, R0 on the east.
# place_macro snaps each macro a few nm so that its M4 pins lie on the
# tracks. Placed exactly, no pin had a point of access for the router.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "floorplan: expected 4 register files, found [llength $srams]"
}

foreach name $srams slot {0 1 0 1} column {west west east east} {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$outline_height - $core_margin - ($slot + 1) * $height}]
    if {$column eq "west"} {
        place_macro -macro_name $name -location [list $core_margin $y] -orientation MY
    } else {
        place_macro -macro_name $name -location [list [expr {$outline_width - $core_margin - $width}] $y] -orientation R0
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# A bus bit belongs to lane (bit / (width / 4)) and goes to that lane's
# quarter of its edge, lane 0 on the west. On the north edge the
# quarters split the span between the register file columns, which
# takes no pins. Single-bit controls share the middle with the clock.
set quarter [expr {$outline_width / 4}]
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set north_start [expr {$core_margin + $sram_width + $sram_halo}]
set north_quarter [expr {($outline_width - 2 * $north_start) / 4}]
set widths [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
        if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
}

set lane_pins [dict create]
set middle_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core" || [string match scan_in* $name] || [string match scan_out* $name]} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit] && [dict get $widths $base] % 4 == 0} {
        set lane [expr {$bit / ([dict get $widths $base] / 4)}]
        set side [expr {[string match rx_* $name] ? "bottom" : "top"}]
        dict lappend lane_pins "$side $lane" $name
    } else {
        lappend middle_pins $name
    }
}

dict for {key names} $lane_pins {
    lassign $key side lane
    if {$side eq "top"} {
        set from [expr {$north_start + $lane * $north_quarter}]
        set to [expr {$from + $north_quarter}]
    } else {
        set from [expr {$lane * $quarter + 0.5}]
        set to [expr {($lane + 1) * $quarter - 0.5}]
    }
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
}
set centre [expr {$outline_width / 2}]
set_io_pin_constraint -pin_names $middle_pins -region top:[expr {$centre - 3}]-[expr {$centre + 3}]

place_pin -pin_name clk_core -layer $pin_layer_v -location [list $centre $outline_height] -force_to_die_boundary

# Each chain's input and output sit under its own quarter, so the
# stitched chain runs north and back in one lane's logic.
foreach chain $scan_chains index {0 1 2 3} {
    lassign $chain scan_in scan_out
    set x [expr {($index + 0.5) * $quarter}]
    place_pin -pin_name $scan_in -layer $pin_layer_v -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name $scan_out -layer $pin_layer_v -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}
