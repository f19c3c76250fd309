# ==================================================================
# eco_c.tcl  rxport revision C spare cell plan
# ==================================================================

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# Nineteen groups of twelve cells (228, 1.0% of revision B's 22,709),
# one every 10.6 um up the core and alternately in its west and east
# half, so that every point of the core is within 18 um of a group.
set spare_group_count 19
set spare_mix {
    SDFHx1_ASAP7_75t_R      2
    AO22x1_ASAP7_75t_R      1
    OA22x2_ASAP7_75t_R      1
    AND4x1_ASAP7_75t_R      1
    OR4x1_ASAP7_75t_R       1
    INVx2_ASAP7_75t_R       2
    BUFx4_ASAP7_75t_R       1
    HB2xp67_ASAP7_75t_R     1
    TIEHIx1_ASAP7_75t_R     1
    TIELOx1_ASAP7_75t_R     1
}

proc eco_c_spare_plan {} {
    global spare_group_count spare_mix
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set xlo [expr {[$core xMin] / $dbu}]
    set ylo [expr {[$core yMin] / $dbu}]
    set xmid [expr {([$core xMin] + [$core xMax]) / 2 / $dbu}]
    set xhi [expr {[$core xMax] / $dbu}]
    set pitch [expr {([$core yMax] - [$core yMin]) / $dbu / $spare_group_count}]

    set plan {}
    for {set index 0} {$index < $spare_group_count} {incr index} {
        set bottom [expr {$ylo + $index * $pitch}]
        set top [expr {$bottom + $pitch}]
        if {$index % 2 == 0} {
            set box [list $xlo $bottom $xmid $top]
        } else {
            set box [list $xmid $bottom $xhi $top]
        }
        lappend plan [dict create name [format g%02d $index] box $box mix $spare_mix]
    }
    return $plan
}
