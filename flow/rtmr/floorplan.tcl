# ==================================================================
# floorplan.tcl  rtmr outline, partitions, register files and pins
# ==================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

set partitions {}
set srams {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] in $block_masters} {
        lappend partitions [$inst getName]
        set partition_master $master
        continue
    }
    if {[$master getName] in $sram_masters} {
        lappend srams [$inst getName]
        set sram_master $master
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set area [expr {[microns [[$db findMaster $twin] getWidth]] * [microns [$master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set partitions [lsort -dictionary $partitions]
set srams [lsort -dictionary $srams]
if {[llength $partitions] != 4 || [llength $srams] != 4} {
    error "floorplan: expected 4 partitions and 4 register files, found [llength $partitions] and [llength $srams]"
}

set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# The die is frozen at the size that the first routed netlists took. The
# row of partitions with its channels must fill the core's width, and the
# strip above them takes the rest of the core's height. The strip must
# still hold the register files with their halos and the top's own cells
# at the target.
set row_pair 0.54
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set zone_height [expr {$south_gap + $partition_height + $block_halo}]
set zone_height [expr {ceil($zone_height / $row_pair) * $row_pair}]
set strip_height [expr {round(($core_height - $zone_height) / $row_pair) * $row_pair}]
set strip_for_macros [expr {$sram_height + 2 * $sram_halo + $strip_spare}]
set start_util [expr {($cell_area + $macro_area) / ($core_width * $strip_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, strip %.2f um (macros %.2f), utilization %.1f %%, die %.2f x %.2f um" \
    $cell_area $macro_area $strip_height $strip_for_macros [expr {100 * $start_util}] $die_width $die_height]
if {abs($row_width - $core_width) > 0.001} {
    error [format "floorplan: the partitions and channels take %.2f um of the %.2f um core" $row_width $core_width]
}
if {$strip_height < $strip_for_macros} {
    error [format "floorplan: the strip of %.2f um cannot hold the register files (%.2f um)" $strip_height $strip_for_macros]
}
if {$start_util > $target_util + $util_tolerance} {
    error [format "floorplan: the strip needs %.1f %% for its cells, over %.0f %%" \
        [expr {100 * $start_util}] [expr {100 * ($target_util + $util_tolerance)}]]
}

set strap_offset_m9 [expr {[bump_origin $die_width] - $core_margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# Port P sits above its own receive PHY, west to east, in R0. Like the
# register files, each partition is snapped onto the tracks, because its
# pins lie on its own tracks and the channel pitch is not a multiple of
# theirs.
set partition_y [expr {$core_margin + $south_gap}]
set index 0
foreach name $partitions {
    set x [expr {$core_margin + $index * ($partition_width + $channel_width)}]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Channels, the gap under the partitions and the halo above them hold
# no rows, so they carry wires only.
set zone_top [expr {round(($core_margin + $zone_height) * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $zone_top} {
        odb::dbRow_destroy $row
    }
}

# ------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------

# Lanes 0 and 1 form the west pair and lanes 2 and 3 the east pair. In
# each pair the MY macro stands on the left and the R0 macro on the
# right, with their pins facing the island of lane logic between them.
# They stand a halo below the top of the strip, so that its spare rows
# lie under them.
set centre [expr {$die_width / 2}]
set strip_bottom [expr {$core_margin + $zone_height}]
set sram_y [expr {$strip_bottom + $strip_height - $sram_halo - $sram_height}]
set pair_width [expr {2 * $sram_width + $island_width}]
set west_pair [expr {$centre - $centre_gap / 2 - $pair_width}]
set east_pair [expr {$centre + $centre_gap / 2}]
set sram_x [list \
    $west_pair [expr {$west_pair + $sram_width + $island_width}] \
    $east_pair [expr {$east_pair + $sram_width + $island_width}]]
foreach name $srams x $sram_x orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set strip_top [expr {$die_height - $core_margin}]
place_pin -pin_name clk_core -layer $pin_layer_v -location [list $centre $die_height] -force_to_die_boundary

# Each pair of output lanes leaves above its own island.
set lane_pins {{} {} {} {}}
foreach bterm [$block getBTerms] {
    if {[regexp {^tx_data\[(\d+)\]$} [$bterm getName] -> bit]} {
        lset lane_pins [expr {$bit / 18}] [concat [lindex $lane_pins [expr {$bit / 18}]] [list [$bterm getName]]]
    }
}
set west_island [expr {$west_pair + $sram_width}]
set east_island [expr {$east_pair + $sram_width}]
set_io_pin_constraint -pin_names [concat [lindex $lane_pins 0] [lindex $lane_pins 1]] \
    -region top:[expr {$west_island - 4}]-[expr {$west_island + $island_width + 4}]
set_io_pin_constraint -pin_names [concat [lindex $lane_pins 2] [lindex $lane_pins 3]] \
    -region top:[expr {$east_island - 4}]-[expr {$east_island + $island_width + 4}]
set_io_pin_constraint -pin_names tx_ready -region top:[expr {$centre - 4}]-[expr {$centre + 4}]

# Receive pins and the partition chains stand under their partition.
set index 0
foreach name $partitions {
    set from [expr {$core_margin + $index * ($partition_width + $channel_width)}]
    set to [expr {$from + $partition_width}]
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match "rx${index}_*" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names $names -region bottom:$from-$to
    incr index
}

# Housekeeping, resets, scan control and the top's chains use the west
# edge of the strip.
set west_names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(ddc_|ctl_|rst_|clk_hk|scan_en|scan_mode)} $name] || [regexp {^scan_(in|out)\[1[6-9]\]$} $name]} {
        lappend west_names $name
    }
}
set_io_pin_constraint -pin_names $west_names -region left:$strip_bottom-$strip_top
