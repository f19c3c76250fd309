# ==================================================================
# path_classes.tcl  worst setup path of each class at one level
# ==================================================================

source flow/common/load.tcl

read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final_[string tolower $corner].spef

set report_file $out_dir/6_final_classes.rpt
file delete -force $report_file

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

proc macro_outputs {masters} {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] in $masters} {
            lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    return $pins
}

proc register_clock_pins {} {
    return [all_registers -edge_triggered -clock_pins]
}

set classes {}
if {[llength $block_masters]} {
    set block_outputs [macro_outputs $block_masters]
    set block_inputs {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] in $block_masters} {
            lappend block_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    lappend classes "north bus, partition to top"   [list -from $block_outputs]
    lappend classes "into the partition pins"       [list -to $block_inputs]
    lappend classes "register file reads"           [list -from [macro_outputs $sram_masters]]
    lappend classes "transmit outputs"              [list -to [get_ports tx_data*]]
    lappend classes "inside the top"                [list -from [register_clock_pins] -to [all_registers -edge_triggered -data_pins]]
} else {
    lappend classes "north outputs"                 [list -to [get_ports {lane_* stat_*}]]
    lappend classes "north inputs, configuration"   [list -from [get_ports cfg_*]]
    lappend classes "north inputs, reset"           [list -from [get_ports rst_core_n]]
    lappend classes "receive inputs"                [list -from [get_ports {rx_data* rx_valid*}]]
    lappend classes "receive outputs"               [list -to [get_ports rx_locked*]]
    lappend classes "register file reads"           [list -from [macro_outputs $sram_masters]]
    lappend classes "inside the partition"          [list -from [register_clock_pins] -to [all_registers -edge_triggered -data_pins]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set writer [open $report_file w]
puts $writer "level $design, corner [string tolower $corner], constraints $sdc_file"
puts $writer [format "%-30s %8s %8s %8s  %s" class slack clock data "worst path"]
foreach {name filter} $classes {
    set path [lindex [find_timing_paths {*}$filter -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "path classes: no path in the class $name"
    }
    set first [lindex [get_property $path points] 0]
    set launch [get_property $first arrival]
    set data [expr {[get_property $path arrival] - $launch}]
    puts $writer [format "%-30s %8.1f %8.1f %8.1f  %s -> %s" $name [get_property $path slack] $launch $data \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $writer "slack, the arrival of the launching edge or input (clock) and the data delay after it, in ps"
close $writer
puts [exec cat $report_file]
