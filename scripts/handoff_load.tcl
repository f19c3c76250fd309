# ==================================================================
# handoff_load.tcl  routed level and its libraries for hand-off
# ==================================================================

set level     $::env(HANDOFF_LEVEL)
set level_dir $::env(HANDOFF_DIR)
set block_dir [expr {[info exists ::env(HANDOFF_BLOCK_DIR)] ? $::env(HANDOFF_BLOCK_DIR) : ""}]
set corners   [string toupper $::env(HANDOFF_CORNERS)]
set platform  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

# The level's own settings name its macros and partitions. The
# partition views are then taken from the same revision as the level,
# not from the folder that the settings name.
set build_dir [file dirname $level_dir]
source flow/$level/setup.tcl

set block_lefs {}
set block_libs {}
foreach master $block_masters {
    lappend block_lefs $block_dir/$master.lef
    foreach lib_corner {SS TT FF} {
        dict lappend block_libs $lib_corner $block_dir/${master}_[string tolower $lib_corner].lib
    }
}

set inputs [list $level_dir/6_final.odb {*}$block_lefs]
foreach lib_corner $corners {
    lappend inputs $level_dir/6_final_[string tolower $lib_corner].spef
    if {[dict exists $block_libs $lib_corner]} {
        lappend inputs {*}[dict get $block_libs $lib_corner]
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        error "hand-off: $file is missing"
    }
}

# ------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
    read_lef $lef
}

# Libraries as the layout stages read them, one set for each corner
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
foreach lib_corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
        set scene [list -corner [string tolower $lib_corner]]
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty {*}$scene [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] 0]
        }
    }
    foreach master $sram_masters {
        read_liberty {*}$scene $platform/lib/NLDM/$master.lib
    }
    if {[dict exists $block_libs $lib_corner]} {
        foreach lib [dict get $block_libs $lib_corner] {
            read_liberty {*}$scene $lib
        }
    }
}

# ------------------------------------------------------------------
# Routed level
# ------------------------------------------------------------------

read_db $level_dir/6_final.odb
source $platform/setRC.tcl
foreach lib_corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
        set scene [list -corner [string tolower $lib_corner]]
    }
    read_spef {*}$scene $level_dir/6_final_[string tolower $lib_corner].spef
}
