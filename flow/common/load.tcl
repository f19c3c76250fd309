# ==================================================================
# load.tcl  libraries and level settings for one stage
# ==================================================================

set level     $::env(FLOW_LEVEL)
set out_dir   $::env(FLOW_OUT)
set threads   [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set corner    [string toupper [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]]
set corners   [string toupper [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : $corner}]]
set corner    [lindex $corners 0]
set platform  [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set build_dir [file dirname $out_dir]
file mkdir $out_dir
set_thread_count $threads

source flow/$level/setup.tcl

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

# Stages that repair hold load the slow and the fast corner together.
# Each corner then takes its own cells, and the names of the corners are
# those of the flow in lower case.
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

    # The register files ship a typical view only, used at every corner.
    foreach master $sram_masters {
        read_liberty {*}$scene $platform/lib/NLDM/$master.lib
    }
    foreach lib [dict get $block_libs $lib_corner] {
        read_liberty {*}$scene $lib
    }
}
