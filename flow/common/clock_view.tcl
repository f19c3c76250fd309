# ==================================================================
# clock_view.tcl  clock arrivals at registers and partition pins
# ==================================================================

# A partition's own tree is the clock tree path of its timing view,
# looked up at the slew that reaches its clock pin.
proc view_tree_delay {lib_file pin kind slew} {
    set reader [open $lib_file]
    set text [read $reader]
    close $reader
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return 0.0
    }
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
        return 0.0
    }
    set values [split [string map {" " ""} $values] ,]
    set slews {}
    set table [string first "lu_table_template($template)" $text]
    if {$table >= 0} {
        regexp -start $table {index_1\s*\(\s*"([^"]*)"} $text -> slews
    }
    set slews [split [string map {" " ""} $slews] ,]
    if {[llength $slews] != [llength $values] || $slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set high [lindex $slews $i]
        if {$slew <= $high || $i == [llength $slews] - 1} {
            set low [lindex $slews $i-1]
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        }
    }
}

# The arrival at a clock pin is taken midway between the early and the
# late edge, as the port budgets take it. Returns "" for no arrival.
proc clock_pin_arrival {pin clock scene} {
    set option [expr {[llength [sta::scenes]] > 1 ? [list -scene $scene] : {}}]
    with_output_to_variable text [list report_arrival {*}$option -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Partition registers: the arrival at the partition's clock pin plus
# the middle of its view's early and late tree.
proc partition_arrival {pin clock lib_file scene} {
    set time [clock_pin_arrival $pin $clock $scene]
    if {$time eq ""} {
        return ""
    }
    set slew [get_property $pin slew_max]
    set inside [expr {([view_tree_delay $lib_file $clock min_clock_tree_path $slew] \
        + [view_tree_delay $lib_file $clock max_clock_tree_path $slew]) / 2.0}]
    return [expr {$time + $inside}]
}
