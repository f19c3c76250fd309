# ==================================================================
# setup.tcl  rxport partition settings
# ==================================================================

set design          rxport
set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/rxport/synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rxport_func.sdc"}]

# ------------------------------------------------------------------
# Macros and blocks
# ------------------------------------------------------------------

set sram_masters    {fakeregfile_32x46}
set block_masters   {}
set block_lefs      {}
set block_libs      {SS {} TT {} FF {}}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site            asap7sc7p5t
set target_util     0.54
set util_tolerance  0.02
set util_limit      0.65
set outline_width   34.02
set outline_height  203.04
set core_margin     0.54
set sram_halo       1.08
set block_halo      0
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set tap_limit       30

# ------------------------------------------------------------------
# Routing and pins
# ------------------------------------------------------------------

set signal_layers   M2-M6
set clock_layers    M4-M6
set top_layer       M6
set pin_layer_h     M4
set pin_layer_v     M5
set route_adjustments {M2-M6 0.25}

# Each gap is filled in the threshold voltage of its neighbours, whose
# implant must run on unbroken.
set fill_cells      {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Edge of each port, by pattern; the first match binds.
set pin_sides {
    clk_core        top
    rx_*            bottom
    scan_in*        bottom
    scan_out*       bottom
    *               top
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set grid_pin_layer  M6
set grid_top_layer  M6
set strap_pitch_m5  6.48
set strap_pitch_m6  3.24
set sram_strap_pitch 1.2

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# chain: scan input, scan output, clock port
set scan_chains {
    {scan_in[0] scan_out[0] clk_core}
    {scan_in[1] scan_out[1] clk_core}
    {scan_in[2] scan_out[2] clk_core}
    {scan_in[3] scan_out[3] clk_core}
}
set scan_enable     scan_en
set sync_first      {*.stage1*}

# ------------------------------------------------------------------
# Placement and power
# ------------------------------------------------------------------

# Repair keeps to the cells and threshold voltages that synthesis uses.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG* *_ASAP7_75t_SL}
set place_density   0.64
set ir_limit_pct    1.0
set supply_volts    0.70
set sram_power_mw   {fakeregfile_32x46 1.5}
set block_power_mw  {}
set power_data_ports {rx_data* rx_valid*}

# Feed points for the drop estimate: the top's M7 strap pitch and the
# strap width.
set feed            {straps 4.32 0.544}

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

set image_groups     {*lane*0*.u_align* *lane*1*.u_align* *lane*2*.u_align* *lane*3*.u_align* *u_check* *u_deskew*}
set image_resolution 0.25
