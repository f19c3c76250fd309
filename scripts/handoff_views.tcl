# ==================================================================
# handoff_views.tcl  abstract and timing view of a routed level
# ==================================================================

source scripts/handoff_load.tcl

set constraints $::env(HANDOFF_SDC)
set out_dir     $::env(HANDOFF_OUT)

if {[llength $corners] != 1} {
    error "hand-off views: one corner a session, not $corners"
}

# As for the partition's views, the constraints are read without their
# driving cells, so that no arc carries the clock port's driver, and
# each corner is written in a session of its own.
set for_views 1
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

file mkdir $out_dir
set view_name ${design}_[string tolower $corners]
write_timing_model -library_name $view_name $out_dir/$view_name.lib

if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
