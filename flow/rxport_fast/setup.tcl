# ==================================================================
# setup.tcl  rxport partition settings, 1.25 GHz grade
# ==================================================================
# The grade lays out the same RTL again on the base's floorplan:
# outline, macro places, pin sides, grid and scan chains are the base's.
# Only what the 800 ps clock changes is set here.

source flow/rxport/setup.tcl

set netlist         [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/rxport_fast/synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/rxport_fast_func.sdc"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Each pin keeps the place that the base's floorplan gave it.
set pin_source_def  $build_dir/rxport/2_floorplan.def

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Repair may take SLVT cells on paths that miss; the base uses none.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICG*}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Register file power scales with the clock: 1.5 mW at 888.8 ps.
set sram_power_mw   {fakeregfile_32x46 1.67}
