# ==================================================================
# flat_timing.tcl  top and partitions timed flat at one corner
# ==================================================================

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set build_dir $::env(CHECK_BUILD)
set out_dir   $::env(CHECK_OUT)
set scene     [string tolower $::env(CHECK_CORNER)]
set analyses  $::env(CHECK_ANALYSES)
set revision  [setting CHECK_REVISION a]
set platform  [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set partitions {u_rxport0 u_rxport1 u_rxport2 u_rxport3}
set sram_masters {fakeregfile_32x46 fakeregfile_64x64}

# Revision A by default. A later revision names its own folders,
# constraints and hold uncertainty.
set partition_dir [setting CHECK_PARTITION_DIR $build_dir/rxport]
set top_dir       [setting CHECK_TOP_DIR $build_dir/rtmr]
set sdc_file      [setting CHECK_SDC constraints/rtmr_func.sdc]

set setup_uncertainty_ps 27.0
set hold_uncertainty_ps  [setting CHECK_HOLD_UNCERTAINTY 5.0]
set boundary_paths       5

# From revision C on, the transmit outputs are held to a floor of their own.
set tx_setup_floor       [setting CHECK_TX_SETUP_PS ""]

set_thread_count [setting CHECK_THREADS 4]
file mkdir $out_dir
set report_file $out_dir/flat_timing_$scene.rpt
file delete -force $report_file

proc level_files {partition top sdc} {
    global scene
    list $partition/6_final.v $top/6_final.v $partition/6_final_$scene.spef $top/6_final_$scene.spef $sdc
}
set inputs [level_files $partition_dir $top_dir $sdc_file]
foreach file $inputs {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}

# A later revision or the grade that timed a file of another revision
# would pass on that one's slack. Copies are allowed, the same file
# under a second name is not. C1 shares C's partition and constraints,
# so a file that the revision names itself is never another's.
set revision_files {
    a    {rxport      rtmr      rtmr_func.sdc      "revision A"}
    b    {rxport_b    rtmr_b    rtmr_b_func.sdc    "revision B"}
    fast {rxport_fast rtmr_fast rtmr_fast_func.sdc "the 1.25 GHz grade"}
    c    {rxport_c    rtmr_c    rtmr_c_func.sdc    "revision C"}
    c1   {rxport_c    rtmr_c1   rtmr_c_func.sdc    "revision C1"}
    d    {rxport_d    rtmr_d    rtmr_d_func.sdc    "revision D"}
}
proc file_key {file} {
    file stat $file status
    return "$status(dev):$status(ino)"
}
if {$revision ne "a"} {
    set own {}
    lassign [dict get $revision_files $revision] partition top sdc
    foreach file [level_files $build_dir/$partition $build_dir/$top constraints/$sdc] {
        if {[file exists $file]} {
            dict set own [file_key $file] 1
        }
    }
    set others {}
    dict for {other names} $revision_files {
        if {$other eq $revision} {
            continue
        }
        lassign $names partition top sdc label
        foreach file [level_files $build_dir/$partition $build_dir/$top constraints/$sdc] {
            if {[file exists $file]} {
                set key [file_key $file]
                if {![dict exists $own $key] && ![dict exists $others $key]} {
                    dict set others $key "$file of $label"
                }
            }
        }
    }
    foreach file $inputs {
        set key [file_key $file]
        if {[dict exists $others $key]} {
            error "flat timing: revision $revision reads $file, which is [dict get $others $key]"
        }
    }
}

# ------------------------------------------------------------------
# Cells and macros
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# The register files ship a typical view only, used at every corner.
# Where the kit ships two dates of a view, the older one is read, as
# for every other group.
set lib_corner [string toupper $scene]
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
    }
}
foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

# The partition is linked as its routed netlist, not as its view, and
# the hierarchy is kept so that each copy takes its own parasitics.
read_verilog $partition_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design -hier rtmr

foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        error "flat timing: $instance is not in the top netlist"
    }
}

read_spef $top_dir/6_final_$scene.spef
foreach instance $partitions {
    read_spef -path $instance $partition_dir/6_final_$scene.spef
}

# A driver without parasitics is allowed only where nothing loads it,
# as on unused register file outputs and full-adder carry outputs.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
set example ""
foreach line [split $text \n] {
    set pin_name [string trim $line]
    if {![string match " *" $line] || $pin_name eq ""} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unannotated
        if {$example eq ""} {
            set example $pin_name
        }
    } else {
        incr unloaded
    }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Port budgets count from the mean arrival over every register of the
# block, the partitions' included, once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top constraints derate only the top's register files. The
# partitions' register files get the same 10% here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]

# ------------------------------------------------------------------
# Uncertainty in force
# ------------------------------------------------------------------

proc path_uncertainty {delay} {
    with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1}
    if {[regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> value]} {
        return [expr {abs($value)}]
    }
    return ""
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

set boundary_pins [get_pins -of_objects [get_cells $partitions]]
set lines {}
set misses {}

proc ps {value} {
    return [format %.1f $value]
}

foreach analysis $analyses {
    set delay [expr {$analysis eq "setup" ? "max" : "min"}]
    set wns [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    set uncertainty [path_uncertainty $delay]
    set wanted [expr {$analysis eq "setup" ? $setup_uncertainty_ps : $hold_uncertainty_ps}]

    lappend lines [format "%-6s %-3s wns %8s ps  tns %9s ps  failing endpoints %5d  uncertainty %s ps" \
        $analysis $scene [ps $wns] [ps $tns] $failing [expr {$uncertainty eq "" ? "unread" : [ps $uncertainty]}]]
    if {$wns < 0} {
        lappend misses "$analysis at $scene: worst slack [ps $wns] ps"
    }
    if {$uncertainty eq "" || $uncertainty < $wanted - 0.01} {
        lappend misses "$analysis at $scene: clock uncertainty [expr {$uncertainty eq "" ? "unread" : [ps $uncertainty]}] ps, at least $wanted ps wanted"
    }

    # Worst paths through the partition pins, over every path group
    set crossing {}
    foreach path [find_timing_paths -through $boundary_pins -path_delay $delay \
            -group_path_count $boundary_paths -endpoint_path_count 1 -sort_by_slack] {
        lappend crossing [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {![llength $crossing]} {
        lappend misses "$analysis at $scene: no path found through the partition pins"
    }
    foreach path [lrange [lsort -real -index 0 $crossing] 0 [expr {$boundary_paths - 1}]] {
        lassign $path slack from to
        lappend lines [format "  boundary %8s ps  %s -> %s" [ps $slack] $from $to]
    }

    # Worst path to the transmit outputs
    set outputs [find_timing_paths -to [get_ports tx_data*] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $outputs]} {
        lappend misses "$analysis at $scene: no path found to tx_data"
    } else {
        set path [lindex $outputs 0]
        set slack [get_property $path slack]
        lappend lines [format "  tx_data  %8s ps  %s -> %s" [ps $slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$analysis eq "setup" && $tx_setup_floor ne "" && $slack < $tx_setup_floor} {
            lappend misses "setup at $scene: tx_data worst slack [ps $slack] ps, at least $tx_setup_floor ps wanted"
        }
    }
}

lappend lines [format "parasitics %d loaded and %d unloaded drivers unannotated %s" $unannotated $unloaded $example]
if {$unannotated} {
    lappend misses "$unannotated loaded drivers have no parasitics, such as $example"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set writer [open $report_file w]
if {$revision ne "a"} {
    puts $writer "revision   [string toupper $revision]"
}
foreach file $inputs {
    puts $writer [format "input      %s  %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}] $file]
}
puts $writer "cells      [llength [get_cells -hierarchical *]] leaf and hierarchical instances"
foreach line $lines {
    puts $writer $line
}
foreach miss $misses {
    puts $writer "miss: $miss"
}
puts $writer [expr {[llength $misses] ? "FAIL flat timing $scene" : "PASS flat timing $scene"}]
close $writer
puts [exec cat $report_file]
if {[llength $misses]} {
    exit 1
}
