# ==================================================================
# handoff_sdc.tcl  constraints of one mode written out resolved
# ==================================================================

set level       $::env(HANDOFF_LEVEL)
set level_dir   $::env(HANDOFF_DIR)
set block_dir   [expr {[info exists ::env(HANDOFF_BLOCK_DIR)] ? $::env(HANDOFF_BLOCK_DIR) : ""}]
set constraints $::env(HANDOFF_SDC)
set mode        $::env(HANDOFF_MODE)
set out_file    $::env(HANDOFF_OUT)
set corners     [string tolower $::env(HANDOFF_CORNERS)]
set platform    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set seq_dir     $::env(HANDOFF_SEQ_DIR)

# The file is resolved in the open timer, not in the layout tool. In
# shift mode the layout tool took a register behind a clock gate as the
# reference pin, which the open timer gives no clock arrival, and every
# budget counted from it was dropped without a message. Here the library
# can only choose among pins that the open timer clocks.
set blocks [expr {$level eq "rtmr" ? {rxport} : {}}]
set inputs [list $level_dir/6_final.v $constraints]
foreach corner $corners {
    lappend inputs $level_dir/6_final_$corner.spef
    foreach block $blocks {
        lappend inputs $block_dir/${block}_$corner.lib
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        error "hand-off sdc: $file is missing"
    }
}

# ------------------------------------------------------------------
# Libraries, netlist and parasitics of every corner
# ------------------------------------------------------------------

# The kit's timing groups on output ports are noise here.
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
    set lib_corner [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
        }
        read_liberty -corner $corner [lindex [lsort [glob $seq_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_*.lib]] 0]
    }
    foreach master {fakeregfile_32x46 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner $block_dir/${block}_$corner.lib
    }
}

read_verilog $level_dir/6_final.v
link_design $level
foreach corner $corners {
    read_spef -corner $corner $level_dir/6_final_$corner.spef
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets count from the register clock pin nearest the mean
# arrival at this corner, and write_sdc gives it by name with each delay
# as a number.
set ::clock_tree_built 1
read_sdc $constraints

set raw_file $out_file.raw
write_sdc -no_timestamp $raw_file

# ------------------------------------------------------------------
# Plain copy
# ------------------------------------------------------------------

# The driving cell is written with the library of one corner, which a
# timer loading another corner does not have, so the library is left
# for the timer to find.
set reader [open $raw_file]
set text [read $reader]
close $reader

set writer [open $out_file w]
puts $writer "# $level $mode constraints resolved on [file tail $level_dir]/6_final.v and its parasitics"
puts $writer "# from $constraints at corners $corners by handoff_sdc.tcl"
puts $writer "# Times are in ps and loads in fF."
set dropped 0
foreach line [split [string trimright $text \n] \n] {
    if {[regsub { -library \S+} $line {} line]} {
        incr dropped
    }
    puts $writer $line
}
close $writer
file delete $raw_file

set pins [regexp -all -- {-reference_pin} $text]
puts "hand-off sdc: $out_file, [llength [split $text \n]] lines, $pins reference pins, $dropped driving cells without library"
if {[regexp {at_mean_arrival|/opt/signoff} $text]} {
    error "hand-off sdc: $out_file still names the sign-off SDC library"
}
