# ==================================================================
# cell_targets.tcl  hold buffer area and SLVT share of one level
# ==================================================================

set level     $::env(CHECK_LEVEL)
set build_dir $::env(CHECK_BUILD)
set out_dir   $::env(CHECK_OUT)
set level_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "$build_dir/$level"}]
set database  $level_dir/6_final.odb

set hold_area_limit 0.10
set slvt_limit      0.28

# Hold repair names each buffer it inserts hold<N>, and later repairs
# keep the name when they resize it.
set hold_pattern {^hold[0-9]+$}

file mkdir $out_dir
set report_file $out_dir/cell_targets_$level.rpt
file delete -force $report_file
if {![file exists $database]} {
    error "cell targets: $database is missing"
}
read_db $database
set block [ord::get_db_block]

# CHECK_EDIT names database edits made before the check, as the bad
# cases under tests/cases do.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying edits from $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------

# Fill, decap and taps are physical only and stay out of both shares.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set hold_odd {}
set slvt_cells 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
        if {![regexp {^(BUF|HB)} $name]} {
            lappend hold_odd "[$inst getName] ($name)"
        }
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set misses {}
if {$cells == 0} {
    lappend misses "no standard cells found in $database"
    set hold_share 0.0
    set slvt_share 0.0
} else {
    set hold_share [expr {$hold_area / $cell_area}]
    set slvt_share [expr {double($slvt_cells) / $cells}]
}
if {$hold_share >= $hold_area_limit} {
    lappend misses [format "hold buffers take %.2f %% of cell area, the limit is below %.0f %%" [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
}
if {$slvt_share > $slvt_limit} {
    lappend misses [format "SLVT cells are %.2f %% of cells, at most %.0f %% allowed" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
if {[llength $hold_odd]} {
    lappend misses "[llength $hold_odd] hold cells are not buffers, such as [lindex $hold_odd 0]"
}

set writer [open $report_file w]
puts $writer [format "input       %s  %s" [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}] $database]
puts $writer [format "cells       %7d  %10.2f um2  (%d fill, decap and tap cells left out)" $cells $cell_area $physical]
puts $writer [format "hold        %7d  %10.2f um2  %6.2f %% of area   limit < %.0f %%" $hold_cells $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
puts $writer [format "slvt        %7d  %13s  %6.2f %% of cells  limit <= %.0f %%" $slvt_cells "" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
foreach miss $misses {
    puts $writer "miss: $miss"
}
puts $writer [expr {[llength $misses] ? "FAIL cell targets $level" : "PASS cell targets $level"}]
close $writer
puts [exec cat $report_file]
if {[llength $misses]} {
    exit 1
}
