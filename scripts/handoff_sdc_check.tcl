# ==================================================================
# handoff_sdc_check.tcl  hand-off constraints timed in a plain timer
# ==================================================================

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level       $::env(CHECK_LEVEL)
set netlist     $::env(CHECK_NETLIST)
set spef_file   $::env(CHECK_SPEF)
set sdc_file    $::env(CHECK_SDC)
set scene       [string toupper $::env(CHECK_CORNER)]
set report_file $::env(CHECK_REPORT)
set block_libs  [setting CHECK_BLOCK_LIBS ""]
set original    [setting CHECK_ORIGINAL 0]
set against     [setting CHECK_AGAINST ""]
set tolerance   [setting CHECK_TOLERANCE_PS 1.0]
set platform    [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set seq_dir     $::env(CHECK_SEQ_DIR)

file mkdir [file dirname $report_file]
file delete -force $report_file
foreach file [list $netlist $spef_file $sdc_file {*}$block_libs {*}$against] {
    if {![file exists $file]} {
        error "hand-off sdc: $file is missing"
    }
}

# A step must say nothing: every line it prints, and its error, is a
# miss. The timer's own capture hides the error, so it is caught inside.
set misses {}
proc silent {step command} {
    set ::step_error ""
    with_output_to_variable text [list catch $command ::step_error]
    set said [lmap line [split $text \n] {
        if {[string trim $line] eq ""} continue
        string trim $line
    }]
    if {$::step_error ne "" && $::step_error ni {0 1}} {
        lappend said "error: $::step_error"
    }
    foreach line $said {
        lappend ::misses "$step: $line"
    }
    return $said
}

# ------------------------------------------------------------------
# Cells, macros and netlist
# ------------------------------------------------------------------

# The kit's timing groups on output ports are noise to this check.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${scene}_nldm_*.lib*]] 0]
    }
    read_liberty [lindex [lsort [glob $seq_dir/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_*.lib]] 0]
}
foreach master {fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach lib $block_libs {
    read_liberty $lib
}

read_verilog $netlist
link_design $level

silent parasitics [list read_spef $spef_file]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The hand-off file must stand alone: nothing it sources is there for
# the reader, so sourcing is refused outright. The original
# constraints, read for the comparison, keep the sign-off SDC library.
if {$original} {
    set ::clock_tree_built 1
} else {
    set reader [open $sdc_file]
    set text [read $reader]
    close $reader
    foreach word {source at_mean_arrival mean_clock_arrival /opt/signoff} {
        if {[string first $word $text] >= 0} {
            lappend misses "constraints: $sdc_file names $word"
        }
    }
    rename source ::refused_source
    proc source {args} {
        error "sources [lindex $args end]"
    }
}

# Spare flops of revision C have their clock pin on a low tie, so the
# timer lists them as unclocked and unconstrained. Only those are let
# through, and counted.
proc spare_clock {name} {
    if {![string match spare_*/CLK $name]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
            -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

silent constraints [list read_sdc $sdc_file]
silent setup {check_setup -verbose -no_output_delay -multiple_clock -loops -generated_clocks}

with_output_to_variable text {check_setup -verbose -no_clock}
set unclocked {}
set spare_unclocked 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unclocked register/latch pins." $name]} {
        continue
    }
    if {[spare_clock $name]} {
        incr spare_unclocked
    } else {
        lappend unclocked $name
    }
}
foreach name $unclocked {
    lappend misses "setup: unclocked $name"
}

# An endpoint whose data the mode's case analysis holds constant, such
# as a reset synchronizer's first stage while scan_mode bypasses it, has
# nothing to time. The timer also lists endpoints that only a
# set_max_delay bounds, such as those that the resets reach through the
# scan-mode bypass, since no clock checks them. They count as timed when
# the bound gives them a finite slack. Every other one is a miss.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set constant 0
set bounded 0
set spare 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
        continue
    }
    if {[spare_clock $name]} {
        incr spare
        continue
    }
    if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr bounded
            continue
        }
    }
    lappend misses "setup: unconstrained endpoint $name"
}

# An input without an input delay, such as a reset bounded by
# set_max_delay alone, must still start a timed path.
set ::step_error ""
with_output_to_variable text {check_setup -verbose -no_input_delay}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    set timed 0
    if {$port ne ""} {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
            if {abs([get_property $path slack]) < 1e20} {
                set timed 1
            }
        }
    }
    if {!$timed} {
        lappend misses "setup: input $name has no input delay and starts no timed path"
    }
}

# ------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------

proc ps {value} {
    format %.1f $value
}

set lines {}
set figures {}
foreach {analysis delay} {setup max hold min} {
    set wns [sta::worst_slack -$delay]
    set tns [sta::total_negative_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    if {abs($wns) > 1e20} {
        lappend misses "$analysis: no path is timed"
        continue
    }
    dict set figures $analysis $wns
    lappend lines [format "%-6s wns %8s ps  tns %9s ps  failing endpoints %5d" $analysis [ps $wns] [ps $tns] $failing]
}

# The same figures from the original constraints in the same timer
if {$against ne ""} {
    set reader [open $against]
    set text [read $reader]
    close $reader
    foreach analysis {setup hold} {
        if {![regexp -line "^$analysis +wns +(\\S+) ps" $text -> before]} {
            lappend misses "comparison: $against gives no $analysis wns"
            continue
        }
        if {![dict exists $figures $analysis]} {
            continue
        }
        set after [dict get $figures $analysis]
        lappend lines [format "%-6s wns %8s ps  with the original constraints, %+.2f ps apart" $analysis $before [expr {$after - $before}]]
        if {abs($after - $before) > $tolerance} {
            lappend misses [format "%s wns %.1f ps against %.1f ps with the original constraints, more than %.1f ps apart" \
                $analysis $after $before $tolerance]
        }
    }
}

with_output_to_variable paths {report_checks -path_delay min_max -fields {slew capacitance} -digits 1}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set writer [open $report_file w]
puts $writer "level      $level"
puts $writer "corner     $scene"
foreach file [list $netlist $spef_file $sdc_file {*}$block_libs] {
    puts $writer "input      $file"
}
puts $writer "read       [expr {$original ? "original constraints with the sign-off SDC library" : "alone, sourcing refused"}]"
puts $writer "constant   $constant unconstrained endpoints held by case analysis"
puts $writer "bounded    $bounded endpoints timed by a path delay alone"
if {$spare || $spare_unclocked} {
    puts $writer "spare      $spare unconstrained and $spare_unclocked unclocked spare flop clock pins on a low tie"
}
foreach line $lines {
    puts $writer $line
}
foreach miss [lrange $misses 0 19] {
    puts $writer "miss: $miss"
}
if {[llength $misses] > 20} {
    puts $writer "miss: [expr {[llength $misses] - 20}] more"
}
puts $writer "[expr {[llength $misses] ? "FAIL" : "PASS"}] hand-off sdc [file tail $sdc_file] $level [string tolower $scene]"
puts $writer ""
puts $writer $paths
close $writer

puts [join $lines \n]
puts [join [lrange $misses 0 19] \n]
if {[llength $misses]} {
    exit 1
}
