# ====================================================================
# rxport.sdc  receive-port partition constraints for both modes
# ====================================================================
# The mode file sets core_period, func_period (the functional core
# period, which the north budget follows in every mode) and scan_level
# before sourcing this.
# Times are in ps and loads in fF.

# --------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  5  [get_clocks clk_core]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------
# Scan enable and scan mode are tied by mode: 0 in func, 1 in shift.
set_case_analysis $scan_level [get_ports scan_en]
# Scan mode is unread inside the partition and follows scan_en.
set_case_analysis $scan_level [get_ports scan_mode]

# --------------------------------------------------------------------
# Design rules and derates
# --------------------------------------------------------------------
set_max_transition 160 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_32x46]

# --------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------
# Timing views are written with for_views set, so that no arc of the
# view carries the clock port's driver.
if {![info exists for_views] || !$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# --------------------------------------------------------------------
# South edge: receive PHY
# --------------------------------------------------------------------
# The top's rx pins run straight to this edge, so the partition takes
# the top's receive budget unchanged.
set rx_budget 400

set_input_delay  {*}$core_edge -max $rx_budget [get_ports {rx_data* rx_valid*}]
set_input_delay  {*}$core_edge -min $rx_budget [get_ports {rx_data* rx_valid*}]
set_output_delay {*}$core_edge -max $rx_budget [get_ports rx_locked*]
set_output_delay {*}$core_edge -min $rx_budget [get_ports rx_locked*]

# --------------------------------------------------------------------
# North edge: top selector and configuration
# --------------------------------------------------------------------
# A north path runs between this partition's edge register and a
# register of the top (selector level 1, configuration, reset). The top
# keeps 60% of the functional period for the channel wire and its mux,
# which leaves 40% on this side of the pin (355.5 ps at 888.8 ps). The minimum delay of
# 0 makes the partition hold its own inputs and outputs.
set north_budget [expr {0.6 * $func_period}]

set north_outputs [get_ports {lane_char* lane_valid* lane_mark* stat_*}]
set north_inputs  [get_ports {cfg_* rst_core_n}]

set_output_delay {*}$core_edge -max $north_budget $north_outputs
set_output_delay {*}$core_edge -min 0             $north_outputs
set_input_delay  {*}$core_edge -max $north_budget $north_inputs
set_input_delay  {*}$core_edge -min 0             $north_inputs

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------
# The tester drives and strobes the scan pins at a fixed 20% of the
# period, so the minimum equals the maximum as at the PHY pins.
set scan_budget [expr {0.2 * $core_period}]

set_input_delay  {*}$core_edge -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_edge -min $scan_budget [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min $scan_budget [get_ports scan_out*]
