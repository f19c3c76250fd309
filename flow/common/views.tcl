# ==================================================================
# views.tcl  abstract and timing views of the routed partition
# ==================================================================

source flow/common/load.tcl

read_db $out_dir/6_final.odb

# A view must not carry the clock port's driver in its arcs, so the
# constraints are read without their driving cells.
set for_views 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final_[string tolower $corner].spef

set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name $out_dir/$view_name.lib

# The abstract does not depend on the corner, so the slow session
# writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
