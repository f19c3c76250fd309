# ==================================================================
# cell_targets_bad.tcl  every cell in SLVT and spare hold buffers
# ==================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Each RVT cell swapped for its SLVT twin, where the cell may change
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}

# Buffers under the repair's names, enough to pass 10% of a partition's area
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 1500} {incr index} {
    odb::dbInst_create $block $buffer hold9[format %05d $index]
}
