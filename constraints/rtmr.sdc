# ====================================================================
# rtmr.sdc  switch-retimer top constraints for both modes
# ====================================================================
# The mode file sets core_period, func_period (the functional core
# period, which the crossing bound follows in every mode), scan_level
# and reset_bound before sourcing this. Times are in ps and loads in fF.

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------
set hk_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_hk   -period $hk_period   [get_ports clk_hk]

set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_hk}]
set_clock_uncertainty -hold  5  [get_clocks {clk_core clk_hk}]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------
# Scan enable and scan mode are tied by mode: 0 in func, 1 in shift.
set_case_analysis $scan_level [get_ports scan_en]
# Scan mode bypasses both reset synchronizers and follows scan_en.
set_case_analysis $scan_level [get_ports scan_mode]

# --------------------------------------------------------------------
# Design rules and derates
# --------------------------------------------------------------------
set_max_transition 160 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# --------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------
if {![info exists for_views] || !$for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set hk_edge   [at_mean_arrival clk_hk]

# --------------------------------------------------------------------
# South edge: receive PHYs
# --------------------------------------------------------------------
set rx_budget 400

set_input_delay  {*}$core_edge -max $rx_budget [get_ports {rx*_data* rx*_valid*}]
set_input_delay  {*}$core_edge -min $rx_budget [get_ports {rx*_data* rx*_valid*}]
set_output_delay {*}$core_edge -max $rx_budget [get_ports rx*_locked*]
set_output_delay {*}$core_edge -min $rx_budget [get_ports rx*_locked*]

# --------------------------------------------------------------------
# North edge: transmit PHY
# --------------------------------------------------------------------
set tx_budget 578

set_input_delay  {*}$core_edge -max $tx_budget [get_ports tx_ready]
set_input_delay  {*}$core_edge -min $tx_budget [get_ports tx_ready]
set_output_delay {*}$core_edge -max $tx_budget [get_ports tx_data*]
set_output_delay {*}$core_edge -min $tx_budget [get_ports tx_data*]

# --------------------------------------------------------------------
# West edge: DDC and control pins
# --------------------------------------------------------------------
set west_budget [expr {0.5 * $hk_period}]
set west_inputs  [get_ports {ddc_scl* ddc_sda[*] ctl_strap_*}]
set west_outputs [get_ports {ddc_sda_oe ctl_irq_n}]

set_input_delay  {*}$hk_edge -max $west_budget $west_inputs
set_input_delay  {*}$hk_edge -min $west_budget $west_inputs
set_output_delay {*}$hk_edge -max $west_budget $west_outputs
set_output_delay {*}$hk_edge -min $west_budget $west_outputs

# --------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------
# Both resets are asserted asynchronously. In func they reach only the
# reset synchronizers, in shift the whole domain through the bypass.
# The bound keeps the assertion within reset_bound, and the release is
# timed by the synchronizers, so the port has no hold check.
set reset_ports [get_ports {rst_core_n rst_hk_n}]
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------
# Chains 0 to 18 run on clk_core and chain 19 on clk_hk. The tester
# drives and strobes the scan pins at a fixed 20% of the period, so the
# minimum equals the maximum as at the PHY pins.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.2 * $core_period}]
set hk_scan_budget   [expr {0.2 * $hk_period}]

set_input_delay  {*}$core_edge -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min $core_scan_budget [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min $core_scan_budget [get_ports $core_scan_out]

set_input_delay  {*}$hk_edge -max $hk_scan_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$hk_edge -min $hk_scan_budget [get_ports {scan_in[19]}]
set_output_delay {*}$hk_edge -max $hk_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$hk_edge -min $hk_scan_budget [get_ports {scan_out[19]}]

# --------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------
# Every path between clk_core and clk_hk ends on a synchronizer or on a
# word that a synchronized handshake qualifies. The bound of one core
# period keeps the skew across a held word below one sampling clock,
# and hold does not apply between unrelated clocks.
set crossing_bound $func_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_hk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_hk]
set_false_path -hold -from [get_clocks clk_hk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hk]

# ctl_strap_port also gives the core's port select its reset value. The
# strap is static, so this bound starts after the pin's own budget.
set_max_delay -ignore_clock_latency [expr {$west_budget + $crossing_bound}] -from [get_ports ctl_strap_*] -to [get_clocks clk_core]
