# ==================================================================
# figures.tcl  area, timing and clock figures of a stage
# ==================================================================

proc stage_figures {stage parasitics} {
    global out_dir design corners
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cell_count 0
    set cell_area 0.0
    set fill_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            incr fill_count
            continue
        }
        incr cell_count
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    set figures [open $out_dir/$stage.rpt w]
    puts $figures [format "%-24s %10s" design $design]
    puts $figures [format "%-24s %10s" stage $stage]
    puts $figures [format "%-24s %10s" parasitics $parasitics]
    puts $figures [format "%-24s %10d" cells $cell_count]
    puts $figures [format "%-24s %10.1f um2" cell_area $cell_area]
    puts $figures [format "%-24s %10d" fill_and_taps $fill_count]
    foreach scene [string tolower $corners] {
        set option {}
        if {[llength $corners] > 1} {
            set option [list -scene $scene]
        }
        puts $figures [format "%-24s %10.1f ps" setup_wns_$scene [worst_slack -max {*}$option]]
        puts $figures [format "%-24s %10.1f ps" setup_tns_$scene [total_negative_slack -max {*}$option]]
        puts $figures [format "%-24s %10.1f ps" hold_wns_$scene [worst_slack -min {*}$option]]
        puts $figures [format "%-24s %10.1f ps" hold_tns_$scene [total_negative_slack -min {*}$option]]
    }
    puts $figures [format "%-24s %10d" setup_violations [sta::endpoint_violation_count max]]
    puts $figures [format "%-24s %10d" hold_violations [sta::endpoint_violation_count min]]
    close $figures

    report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/${stage}_paths.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.rpt
    report_clock_latency > $out_dir/${stage}_latency.rpt

    puts [exec cat $out_dir/$stage.rpt]
}
