# ==================================================================
# route.tcl  global and detailed routing for either level
# ==================================================================

source flow/common/load.tcl
source flow/common/figures.tcl
source flow/$level/clock.tcl

read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# The router writes the congestion report only where some gcell
# overflows, and the flow stops there rather than route in detail.
set congestion $out_dir/5_route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion]} {
    error "route: global routing overflows, see $congestion"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
# A level may narrow hold repair to the ends that miss the margin
# (FLOW_HOLD_OPTIONS, from the tool settings).
set hold_options [expr {[info exists ::env(FLOW_HOLD_OPTIONS)] ? $::env(FLOW_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin_ps {*}$hold_options

# A level may downsize cells whose paths keep setup slack in hand
# (recover_power in its clock settings: the share of paths in percent,
# the setup slack kept and the transition bound, both in ps). The bound
# holds below the limit while it runs, and hold is repaired again after
# it with the same margin.
if {[info exists recover_power]} {
    lassign $recover_power recover_percent recover_setup_ps recover_slew_ps
    set_max_transition $recover_slew_ps [current_design]
    repair_timing -recover_power $recover_percent -setup_margin $recover_setup_ps
    repair_design
    repair_timing -hold -hold_margin $hold_margin_ps {*}$hold_options
}
detailed_placement
check_placement

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fill and decap go in before detailed routing, so that the router sees
# their first-metal shapes.
filler_placement $fill_cells
global_connect
check_placement

global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
    error "route: global routing overflows after fill, see $congestion"
}
estimate_parasitics -global_routing
write_db $out_dir/5_1_grt.odb
stage_figures 5_1_grt global_route

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
