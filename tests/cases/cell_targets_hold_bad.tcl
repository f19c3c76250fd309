# ==================================================================
# cell_targets_hold_bad.tcl  hold buffer area raised just over limit
# ==================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set wanted_share 0.11
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Areas as the check counts them, and the last hold buffer number
set cell_area 0.0
set hold_area 0.0
set last_index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> index]} {
        set hold_area [expr {$hold_area + $area}]
        set last_index [expr {max($last_index, $index)}]
    }
}

# Buffers under the repair's names, numbered on from the last one
set area [master_area $buffer]
set count [expr {int(ceil(($wanted_share * $cell_area - $hold_area) / ($area * (1 - $wanted_share))))}]
for {set index 1} {$index <= $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {$last_index + $index}]
}
puts "case: [expr {max($count, 0)}] hold buffers added, [format %.1f [expr {100.0 * $wanted_share}]] % of cell area wanted"
