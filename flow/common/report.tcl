# ==================================================================
# report.tcl  placed area, timing and congestion figures
# ==================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $out_dir/3_place.rpt

# ------------------------------------------------------------------
# Area
# ------------------------------------------------------------------

# Placeable area is the core above the partitions, since the channels,
# the gap under the partitions and the halo above them hold no rows.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set core [$block getCoreArea]
set zone_top [$core yMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] in $block_masters} {
        set zone_top [expr {max($zone_top, [[$inst getBBox] yMax] + round($block_halo * $dbu))}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set placeable [expr {[$core dx] * ([$core yMax] - $zone_top) / double($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $placeable}]

set figures [open $report_file w]
puts $figures [format "%-24s %10s" design $design]
puts $figures [format "%-24s %10.2f x %.2f um" outline [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $figures [format "%-24s %10d" cells $cell_count]
puts $figures [format "%-24s %10.1f um2" cell_area $cell_area]
puts $figures [format "%-24s %10.1f um2" macro_area $macro_area]
puts $figures [format "%-24s %10.1f um2" placeable_area $placeable]
puts $figures [format "%-24s %10.1f %%" utilization [expr {100 * $utilization}]]

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts $figures [format "%-24s %10.1f ps" setup_wns $wns]
puts $figures [format "%-24s %10.1f ps" setup_tns $tns]
puts $figures [format "%-24s %10.1f ps" hold_wns $hold]
puts $figures [format "%-24s %10d" setup_violations [sta::endpoint_violation_count max]]
close $figures

report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end > $out_dir/3_place_endpoints.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_electrical.rpt

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------

# A global route after the database is written gives the overflow
# figure without keeping any guides.
global_route -allow_congestion -congestion_report_file $out_dir/3_place_congestion.rpt -verbose

puts [exec cat $report_file]
