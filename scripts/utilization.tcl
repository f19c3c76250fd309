# ==================================================================
# utilization.tcl  final utilization of one level against its target
# ==================================================================

set level     $::env(CHECK_LEVEL)
set build_dir $::env(CHECK_BUILD)
set out_dir   $::env(CHECK_OUT)
set level_dir [expr {[info exists ::env(CHECK_DIR)] && $::env(CHECK_DIR) ne "" ? $::env(CHECK_DIR) : "$build_dir/$level"}]
set database  $level_dir/6_final.odb

# Starting targets of the outline, and the band that the final layout
# may take: the outline is not to have been drawn larger than the
# target needs, and placement density stays routable.
set targets   {rxport 0.54 rtmr 0.52}
set tolerance 0.02
set ceiling   0.65

# Hardened partitions at the top, and the halo kept around them
set partition_masters {rxport}
set block_halo        1.08

file mkdir $out_dir
set report_file $out_dir/utilization_$level.rpt
file delete -force $report_file
if {![dict exists $targets $level]} {
    error "utilization: no target for $level"
}
if {![file exists $database]} {
    error "utilization: $database is missing"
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
set core [$block getCoreArea]

proc um2 {width height} {
    global dbu
    return [expr {$width * $height / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------
# Used area
# ------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    set area [um2 [$master getWidth] [$master getHeight]]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    } elseif {$name in $partition_masters} {
        lappend partitions $inst
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
}

# ------------------------------------------------------------------
# Placeable area
# ------------------------------------------------------------------

# The partitions stand along the south edge. The band they take, with
# the channels between them and their halo, is not placeable at the top.
set band_top [$core yMin]
foreach inst $partitions {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax] + round($block_halo * $dbu))}]
}
set placeable [um2 [$core dx] [expr {[$core yMax] - $band_top}]]
set band [um2 [$core dx] [expr {$band_top - [$core yMin]}]]

set utilization [expr {$placeable > 0 ? ($cell_area + $macro_area) / $placeable : 0.0}]
set target [dict get $targets $level]
set low [expr {$target - $tolerance}]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set misses {}
if {$cell_area <= 0 || $placeable <= 0} {
    lappend misses "no cells or no placeable area in $database"
}
if {$utilization < $low || $utilization > $ceiling} {
    lappend misses [format "utilization %.2f %% outside %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $ceiling}]]
}

set writer [open $report_file w]
puts $writer [format "input        %s  %s" [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}] $database]
puts $writer [format "cells        %10.2f um2" $cell_area]
puts $writer [format "macros       %10.2f um2" $macro_area]
puts $writer [format "core         %10.2f um2" [um2 [$core dx] [$core dy]]]
puts $writer [format "partitions   %10.2f um2  (%d partitions, channels and halo)" $band [llength $partitions]]
puts $writer [format "placeable    %10.2f um2" $placeable]
puts $writer [format "utilization  %10.2f %%    target %.0f %%, allowed %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $low}] [expr {100 * $ceiling}]]
foreach miss $misses {
    puts $writer "miss: $miss"
}
puts $writer [expr {[llength $misses] ? "FAIL utilization $level" : "PASS utilization $level"}]
close $writer
puts [exec cat $report_file]
if {[llength $misses]} {
    exit 1
}
