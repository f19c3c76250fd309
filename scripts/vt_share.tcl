# ==================================================================
# vt_share.tcl  threshold voltage share and SLVT leakage cost
# ==================================================================

source flow/common/load.tcl

read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final_[string tolower $corner].spef

set report_file $out_dir/6_final_vt_[string tolower $corner].rpt
file delete -force $report_file

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set slvt {}
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] || [string match {TAPCELL*} $master] \
            || [string match {FILLER*} $master] || [string match {DECAP*} $master]} {
        continue
    }
    dict incr counts $vt
    incr total
    if {$vt eq "SL"} {
        lappend slvt $inst
    }
}

proc leakage_mw {} {
    with_output_to_variable text {report_power -digits 6}
    foreach line [split $text \n] {
        if {[lindex $line 0] eq "Total"} {
            return [expr {[lindex $line 3] * 1000.0}]
        }
    }
    error "vt share: no Total line in report_power"
}

# ------------------------------------------------------------------
# Leakage with the SLVT cells and with LVT in their place
# ------------------------------------------------------------------

set with_slvt [leakage_mw]
set swapped 0
foreach inst $slvt {
    set lvt [regsub {_SL$} [[$inst getMaster] getName] _L]
    if {[get_lib_cells -quiet */$lvt] ne ""} {
        replace_cell [$inst getName] $lvt
        incr swapped
    }
}
set without_slvt [leakage_mw]

set writer [open $report_file w]
puts $writer "level $design, corner [string tolower $corner], $total cells without taps, fill and decap"
foreach vt {R L SL} {
    puts $writer [format "%-4s %7d cells %6.2f %%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $writer [format "leakage %.4f mW, %.4f mW with the %d SLVT cells in LVT, cost %.4f mW" \
    $with_slvt $without_slvt $swapped [expr {$with_slvt - $without_slvt}]]
close $writer
puts [exec cat $report_file]
