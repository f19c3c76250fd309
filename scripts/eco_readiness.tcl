# ==================================================================
# eco_readiness.tcl  revision B work counted on the A database
# ==================================================================

source flow/common/load.tcl
source flow/$level/eco.tcl

read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set spef $out_dir/6_final_[string tolower $corner].spef
if {![file exists $spef]} {
    error "eco readiness: $spef is missing"
}
read_spef $spef

set report_file $out_dir/eco_readiness_[string tolower $corner].rpt
set report [open $report_file w]
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] in {CORE BLOCK}} {
        incr placed
    }
}
puts $report [format "%-34s %s" "corner" $corner]
puts $report [format "%-34s %d" "placed cells (no fill, decap, taps)" $placed]
puts $report [format "%-34s %d" "bound on added cells" [expr {int($placed * $eco_max_new_cells)}]]
puts $report [format "%-34s %d" "bound on moved cells" [expr {int($placed * $eco_max_moved_cells)}]]

# ------------------------------------------------------------------
# Transition against the revision B limit
# ------------------------------------------------------------------

set slow_nets {}
set clock_nets 0
set drivers {}
foreach net [get_nets -hierarchical *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $eco_max_transition_ps} {
        continue
    }
    lappend slow_nets [list [get_full_name $net] $worst]
    if {[llength [get_pins -quiet -of_objects $net -filter "is_clock"]] > 0} {
        incr clock_nets
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict incr drivers [get_property [get_property $pin instance] ref_name]
    }
}
puts $report [format "%-34s %d" "nets over $eco_max_transition_ps ps" [llength $slow_nets]]
puts $report [format "%-34s %d" "clock nets among them" $clock_nets]
dict for {master count} $drivers {
    puts $report [format "  driven by %-24s %d" $master $count]
}
foreach item [lrange [lsort -real -decreasing -index 1 $slow_nets] 0 9] {
    puts $report [format "  %-60s %.1f ps" {*}$item]
}

# ------------------------------------------------------------------
# Hold against the revision B uncertainty
# ------------------------------------------------------------------

set_clock_uncertainty -hold [expr {$eco_hold_uncertainty_ps}] [all_clocks]
set broken 0
set worst_hold ""
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr broken
}
foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
    }
}
puts $report [format "%-34s %d" "hold endpoints failing at $eco_hold_uncertainty_ps ps" $broken]
puts $report [format "%-34s %.1f ps" "worst hold slack at $eco_hold_uncertainty_ps ps" $worst_hold]
close $report
puts "wrote $report_file"
