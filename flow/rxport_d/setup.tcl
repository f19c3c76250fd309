# ==================================================================
# setup.tcl  rxport partition settings, revision D
# ==================================================================
# Revision D lays out its own RTL again on the base's floorplan:
# outline, macro places, pin sides, grid and scan chains are the base's.

source flow/rxport/setup.tcl

set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/rxport_d/synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rxport_d_func.sdc"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each pin keeps the place that the base's floorplan gave it, and the
# new hold input keeps the place that pin placement gave it.
set pin_source_def  $build_dir/rxport/2_floorplan.def
set pin_new         {cfg_hold}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# Revision C's spread groups are placed again.
set spare_plan      flow/rxport/eco_c.tcl
