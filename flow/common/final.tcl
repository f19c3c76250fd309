# ==================================================================
# final.tcl  final database, netlist, parasitics and constraints
# ==================================================================

source flow/common/load.tcl
source flow/common/figures.tcl

read_db $out_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
global_connect

# ------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF
# are written ahead of it. The netlist leaves out fill, decap and taps.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/6_final.v
write_sdc $out_dir/6_final.sdc

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The platform has one set of extraction rules, so every corner's SPEF
# holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach scene {ss tt ff} {
    write_spef $out_dir/6_final_$scene.spef
}
foreach scene [string tolower $corners] {
    set option [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
    read_spef {*}$option $out_dir/6_final_$scene.spef
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

stage_figures 6_final extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
