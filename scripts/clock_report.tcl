# ==================================================================
# clock_report.tcl  clock insertion delay and skew at every corner
# ==================================================================

source flow/common/load.tcl
source flow/common/clock_view.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
read_db $out_dir/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted parasitics where the stage has them, else the estimate that
# suits the stage.
set scenes [string tolower $corners]
set parasitics placement
foreach scene $scenes {
    set spef $out_dir/${stage}_$scene.spef
    if {[file exists $spef]} {
        set option [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]
        read_spef {*}$option $spef
        set parasitics extracted
    }
}
if {$parasitics ne "extracted"} {
    if {[string match 5_* $stage] || [string match 6_* $stage]} {
        estimate_parasitics -global_routing
        set parasitics global_route
    } else {
        estimate_parasitics -placement
    }
}

set report [open $out_dir/${stage}_clocks.rpt w]
puts $report [format "%-12s %-6s %-10s %6s %9s %9s %9s %9s" clock corner sinks count min_ps mean_ps max_ps spread_ps]

set block_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $block_masters} {
        lappend block_pins [list [$inst getName] $master]
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set register_pins {}
    set macro_pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master in $block_masters} {
            continue
        }
        if {$master in $sram_masters} {
            lappend macro_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
    foreach scene $scenes {
        set groups [dict create registers {} macros {} partitions {}]
        foreach pin $register_pins {
            set time [clock_pin_arrival $pin $name $scene]
            if {$time ne ""} {
                dict lappend groups registers $time
            }
        }
        foreach pin $macro_pins {
            set time [clock_pin_arrival $pin $name $scene]
            if {$time ne ""} {
                dict lappend groups macros $time
            }
        }
        foreach entry $block_pins {
            lassign $entry inst_name master
            set lib_file [lindex [dict get $block_libs [string toupper $scene]] 0]
            foreach pin [get_pins -quiet $inst_name/$name] {
                set time [partition_arrival $pin $name $lib_file $scene]
                if {$time ne ""} {
                    dict lappend groups partitions $time
                }
            }
        }
        set all {}
        dict for {group times} $groups {
            if {![llength $times]} {
                continue
            }
            lappend all {*}$times
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-12s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $name $scene $group [llength $times] $low $mean $high [expr {$high - $low}]]
        }
        if {[llength $all]} {
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            puts $report [format "%-12s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $name $scene all [llength $all] $low $mean $high [expr {$high - $low}]]
        }
    }
}

# ------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------

set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "worst clock pin slew %.1f ps at %s, over %s" $worst $worst_pin $scenes]
puts $report "parasitics $parasitics"
close $report
puts [exec cat $out_dir/${stage}_clocks.rpt]
