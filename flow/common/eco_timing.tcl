# ==================================================================
# eco_timing.tcl  slack and slew of an ECO database in one mode
# ==================================================================

source flow/common/load.tcl
source flow/$level/eco.tcl

set mode $::env(FLOW_MODE)
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach scene [string tolower $corners] {
    read_spef -corner $scene $out_dir/6_final_$scene.spef
}

set report [open $out_dir/6_final_timing_$mode.rpt w]
foreach scene [string tolower $corners] {
    puts $report [format "%-8s %-4s setup %8.1f ps  hold %8.1f ps" $mode $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Under the case analysis this timer reads the scan enable tree's slews
# far below sign-off's, so they are read with it lifted.
unset_case_analysis [get_ports [list $scan_enable scan_mode]]
set worst 0.0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    if {$slew > $eco_max_transition_ps} {
        incr over
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "%-8s %-4s slew  %8.1f ps  at %s, %d pins over %d ps" $mode max $worst $worst_pin \
    $over $eco_max_transition_ps]
close $report
puts [exec cat $out_dir/6_final_timing_$mode.rpt]
