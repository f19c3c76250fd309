# ==================================================================
# floorplan.tcl  floorplan stage for either level
# ==================================================================

source flow/common/load.tcl
source flow/common/scan.tcl

read_verilog $netlist
link_design $design
read_sdc $sdc_file

source flow/$level/floorplan.tcl

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

source flow/common/pdn.tcl

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks

# ------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------

scan_swap $scan_enable
global_connect

report_design_area
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
