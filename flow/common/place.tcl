# ==================================================================
# place.tcl  placement stage for either level
# ==================================================================

source flow/common/load.tcl
source flow/common/scan.tcl

read_db $out_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -skip_io -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

scan_stitch $scan_chains $sync_first

# ------------------------------------------------------------------
# Ports and repair
# ------------------------------------------------------------------

buffer_ports
global_placement -skip_io -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design

# The slack before timing repair goes to the log for the run record.
report_worst_slack -max
report_tns
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v

source flow/common/report.tcl
