# ==================================================================
# utilization_bad.tcl  spare cells past the placement ceiling
# ==================================================================

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
    odb::dbInst_create $block $buffer spare_$index
}
