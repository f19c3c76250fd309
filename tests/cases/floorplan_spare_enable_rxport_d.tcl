# ==================================================================
# floorplan_spare_enable_rxport_d.tcl  placed rxport_d, a spare enabled
# ==================================================================

set block [ord::get_db_block]

# The last spare flop's scan enable taken off its tie onto a chained
# flop's
set spare [$block findInst spare_g18_SDFHx1_1]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
        set enable [[$inst findITerm SE] getNet]
        break
    }
}
[$spare findITerm SE] disconnect
[$spare findITerm SE] connect $enable
