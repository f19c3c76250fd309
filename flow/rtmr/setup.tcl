# ==================================================================
# setup.tcl  rtmr top settings
# ==================================================================

set design          rtmr
set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/rtmr/synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rtmr_func.sdc"}]

# ------------------------------------------------------------------
# Macros and partitions
# ------------------------------------------------------------------

set sram_masters    {fakeregfile_64x64}
set block_masters   {rxport}
set block_dir       [expr {[info exists ::env(FLOW_BLOCK_DIR)] ? $::env(FLOW_BLOCK_DIR) : "$build_dir/rxport"}]
set block_lefs      [list $block_dir/rxport.lef]
set block_libs      [list \
    SS [list $block_dir/rxport_ss.lib] \
    TT [list $block_dir/rxport_tt.lib] \
    FF [list $block_dir/rxport_ff.lib]]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site            asap7sc7p5t
set die_width       150.12
set die_height      237.60
set target_util     0.52
set util_tolerance  0.02
set util_limit      0.65
set core_margin     0.54
set channel_width   4.32
set south_gap       1.08
set block_halo      1.08
set sram_halo       1.08
set island_width    16.2

# Two row pairs more than the register files and their halos need, all
# of them under the macros, which stand against the top of the strip.
# The north buses of partition 1 turn west to the first selector level
# in the band under the west pair's inner macro, and without the spare
# rows global routing overflowed there by up to 10 tracks.
set strip_spare     1.08
set centre_gap      16.2
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set tap_limit       30

# ------------------------------------------------------------------
# Routing and pins
# ------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set top_layer       M7
set pin_layer_h     M4
set pin_layer_v     M5

# The lane buses between each island and the centre cross the register
# file beside it on M6, the only horizontal layer left over a macro, and
# pass under it on M4. With the stock reserve on every layer, global
# routing overflowed there (113 on M6, 7 on M4), and a reserve of 5%
# still left a few gcells over the M6 straps, none of which the
# detailed router needed. Both layers keep no reserve. On M4 the
# register files' pins are reached along the layer, which the reserve
# would count a second time at their edges.
set route_adjustments {M2-M7 0.25 M4 0.0 M6 0.0}

# Each gap is filled in the threshold voltage of its neighbours, whose
# implant must run on unbroken.
set fill_cells      {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Edge of each port, by pattern; the first match binds. Chains 0 to 15
# pass through the partitions and 16 to 19 are the top's own.
set pin_sides {
    clk_core        top
    tx_*            top
    rx*             bottom
    {scan_in\[1[6-9]\]}  left
    {scan_out\[1[6-9]\]} left
    scan_in*        bottom
    scan_out*       bottom
    *               left
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# VDD and VSS bumps stand in alternate columns at the bump pitch, so
# each net's bumps are two pitches apart across and one pitch apart
# along a column. Each M9 strap runs under one column.
set bump_pitch      20.0
set bump_size       10.0
set grid_pin_layer  M9
set grid_top_layer  M9
set strap_pitch_m5  2.16
set strap_pitch_m6  3.24
set strap_pitch_m7  4.32
set strap_pitch_m8  [expr {$bump_pitch / 2}]
set strap_pitch_m9  [expr {2 * $bump_pitch}]

# The bump array is centred on the die, which puts its first column
# this far from the die edge.
proc bump_origin {extent} {
    global bump_pitch
    set count [expr {int(floor($extent / $bump_pitch))}]
    return [expr {($extent - ($count - 1) * $bump_pitch) / 2}]
}
set sram_strap_pitch 1.2

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# chain: scan input, scan output, clock port
set scan_chains {
    {scan_in[16] scan_out[16] clk_core}
    {scan_in[17] scan_out[17] clk_core}
    {scan_in[18] scan_out[18] clk_core}
    {scan_in[19] scan_out[19] clk_hk}
}
set scan_enable     scan_en
set sync_first      {*.stage1*}

# ------------------------------------------------------------------
# Placement and power
# ------------------------------------------------------------------

set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* *_ASAP7_75t_SL}
set place_density   0.62
set ir_limit_pct    2.0
set supply_volts    0.70
set sram_power_mw   {fakeregfile_64x64 2.5}
set power_data_ports {tx_ready}
set feed            [list bumps $bump_pitch $bump_size]

# Each partition draws what its own placed estimate gave.
set block_power_mw  {}
if {[file exists $build_dir/rxport/3_place_power.rpt]} {
    set reader [open $build_dir/rxport/3_place_power.rpt]
    while {[gets $reader line] >= 0} {
        if {[lindex $line 0] eq "total_power"} {
            set block_power_mw [list rxport [lindex $line 1]]
        }
    }
    close $reader
}

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

set image_groups     {*u_port_select* *u_elastic* *u_parity_regen* *u_tx_out* *u_ltp_gen* *u_config_regs* *u_ddc_target* *u_scdc_snoop*}
set image_resolution 0.2
