# ==================================================================
# cell_targets_slvt_bad.tcl  SLVT share raised just over its limit
# ==================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set wanted_share 0.29

# Cells as the check counts them, and those with an SLVT twin
set cells 0
set slvt 0
set swappable {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {![$inst isDoNotTouch] && [regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
        set twin_master [$db findMaster $twin]
        if {$twin_master ne "NULL"} {
            lappend swappable [list $inst $twin_master]
        }
    }
}

# RVT and LVT cells swapped for their twins in netlist order
set needed [expr {int(ceil($wanted_share * $cells)) - $slvt}]
if {$needed > [llength $swappable]} {
    error "cell targets case: $needed cells to swap, only [llength $swappable] have an SLVT twin"
}
foreach pair [lrange $swappable 0 [expr {$needed - 1}]] {
    lassign $pair inst twin_master
    $inst swapMaster $twin_master
}
puts "case: [expr {max($needed, 0)}] cells swapped to SLVT, [format %.1f [expr {100.0 * $wanted_share}]] % of $cells wanted"
