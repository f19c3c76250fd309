# ==================================================================
# setup.tcl  rtmr top settings, 1.25 GHz grade
# ==================================================================
# The grade lays out the same RTL again on the base's floorplan, with
# the grade's partition in place of the base's.

if {![info exists ::env(FLOW_BLOCK_DIR)]} {
    set ::env(FLOW_BLOCK_DIR) $build_dir/rxport_fast
}
source flow/rtmr/setup.tcl

set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/rtmr_fast/synth.v"}]
# Layout times the transmit outputs with a margin for timing across
# the hierarchy (constraints/rtmr_fast_flow.sdc).
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rtmr_fast_flow.sdc"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each pin keeps the place that the base's floorplan gave it.
set pin_source_def  $build_dir/rtmr/2_floorplan.def

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global routing overflowed by 5 tracks on M2 under the south-west
# corner of the second register file, where its M4 pins turn down. Every
# overflowing edge still had free tracks, so M2 keeps a smaller reserve.
set route_adjustments {M2-M7 0.25 M2 0.15 M4 0.0 M6 0.0}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Repair may take SLVT cells on paths that miss; the base uses none.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG*}

# ------------------------------------------------------------------
# Transmit output stage
# ------------------------------------------------------------------

# Timed flat, the tx_data budget counts from a partition register whose
# clock shares only the root with the output registers, and the outputs
# missed by 16 ps at 800 ps. An SDFHx4 in SLVT is 40 ps faster from clock
# to output than the SDFHx1 that synthesis gives.
set output_registers {u_tx_out.tx_data* SDFHx4_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Register file power scales with the clock: 2.5 mW at 888.8 ps.
set sram_power_mw   {fakeregfile_64x64 2.78}

# Each partition draws what the grade's own placed estimate gave.
set block_power_mw  {}
if {[file exists $block_dir/3_place_power.rpt]} {
    set reader [open $block_dir/3_place_power.rpt]
    while {[gets $reader line] >= 0} {
        if {[lindex $line 0] eq "total_power"} {
            set block_power_mw [list rxport [lindex $line 1]]
        }
    }
    close $reader
}
