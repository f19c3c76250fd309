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
# Port rows
# ------------------------------------------------------------------

# The taps cut the rows of the gap under the partitions into pieces.
# They are laid again across the whole core, with their own taps, and
# hold the buffers of the ports that run up to the partition pins,
# since sign-off wants a buffer at every port. The straps in the
# channels feed their rails, and the last row stays a row clear of the
# partitions, whose abstracts block M1.
if {[llength $block_masters]} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set gap_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $block_masters} {
            set gap_top [expr {min($gap_top, [[$inst getBBox] yMin])}]
        }
    }
    set site [[lindex [$block getRows] 0] getSite]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMax] <= $gap_top} {
            odb::dbRow_destroy $row
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMax] <= $gap_top} {
            odb::dbInst_destroy $inst
        }
    }
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set tap_width [[$db findMaster $tap_master] getWidth]
    set sites [expr {[$core dx] / $site_width}]
    set tap_step [expr {int($tap_distance * [$block getDbUnitsPerMicron] / $site_width)}]
    set row_index 0
    for {set y [$core yMin]} {$y + 2 * $row_height <= $gap_top} {incr y $row_height} {
        set orient [expr {$row_index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block PORT_ROW_$row_index $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
        set places {}
        for {set step 0} {$step < $sites} {incr step $tap_step} {
            lappend places [expr {[$core xMin] + $step * $site_width}]
        }
        lappend places [expr {[$core xMin] + $sites * $site_width - $tap_width}]
        foreach x $places tap_index [lsearch -all $places *] {
            set tap [odb::dbInst_create $block [$db findMaster $tap_master] PORT_TAP_${row_index}_$tap_index]
            $tap setOrient $orient
            $tap setLocation $x $y
            $tap setPlacementStatus FIRM
        }
        incr row_index
    }
}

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
