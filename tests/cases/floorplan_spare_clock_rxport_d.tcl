# ==================================================================
# floorplan_spare_clock_rxport_d.tcl  placed rxport_d, a spare clocked
# ==================================================================

set block [ord::get_db_block]

# The first spare flop's clock taken off its tie onto a chained flop's
set spare [$block findInst spare_g00_SDFHx1_0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
        set clock [[$inst findITerm CLK] getNet]
        break
    }
}
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock
