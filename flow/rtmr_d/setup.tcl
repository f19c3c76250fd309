# ==================================================================
# setup.tcl  rtmr top settings, revision D
# ==================================================================
# Revision D lays out its own RTL again on the base's floorplan, with
# D's partition in place of the base's.

if {![info exists ::env(FLOW_BLOCK_DIR)]} {
    set ::env(FLOW_BLOCK_DIR) $build_dir/rxport_d
}
source flow/rtmr/setup.tcl

set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/rtmr_d/synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rtmr_d_func.sdc"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_source_def  $build_dir/rtmr/2_floorplan.def

# ------------------------------------------------------------------
# Transmit output stage
# ------------------------------------------------------------------

# Revision C's output stage: the strong SLVT scan flop on every tx_data
# register.
set output_registers {u_tx_out.tx_data* SDFHx4_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Each partition draws what D's own placed estimate gave.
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

# ------------------------------------------------------------------
# Spares and ID bits
# ------------------------------------------------------------------

# Revision C's banks and spread groups are placed again, and the eight
# ID bit pairs stand where C put them, by the housekeeping registers.
set spare_plan      flow/rtmr/eco_c.tcl
set id_pattern      {u_revision_id.g_bit*}
set id_near         {20.0 214.0}

# The west bank stands in sparser logic than C's, since C1's decode
# branch to it had to climb to M6 over the dense housekeeping rows.
set spare_room      {bank_west 14.0 8.0 40}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global routing overflowed by one track on M2 at (59.3, 220.0) um, by
# the second register file's pins, as the grade's did. With the grade's
# reserve of 15% on M2 it still overflowed by one track at (65.0, 205.2)
# um, where 29 of the 32 tracks left were used, so M2 keeps 10%.
set route_adjustments {M2-M7 0.25 M2 0.10 M4 0.0 M6 0.0}
