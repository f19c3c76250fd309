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
# Output registers
# ------------------------------------------------------------------

# A level may give the registers that drive its output ports a stronger
# cell (output_registers in its setup: pattern and cell), where timing
# across the hierarchy needs a shorter clock-to-output than repair at
# this level would seek.
if {[info exists output_registers]} {
    foreach {pattern master} $output_registers {
        set registers [get_cells $pattern]
        if {![llength $registers]} {
            error "place: no register matches $pattern"
        }
        foreach register $registers {
            replace_cell $register $master
        }
        puts "place: [llength $registers] registers $pattern made $master"
    }
}

# ------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------

global_placement -skip_io -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

scan_stitch $scan_chains $sync_first

# A strong output register also drives the next scan input, where hold
# repair at its output would slow the port's path too. Each such scan
# input is put behind a buffer of its own, which hold repair may pad.
if {[info exists output_registers]} {
    set branches 0
    foreach {pattern master} $output_registers {
        foreach register [get_cells $pattern] {
            set net [get_nets -of_objects [get_pins [get_full_name $register]/QN]]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input && name == SI"]
            if {[llength $loads]} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
                    -buffer_name scan_branch_$branches -net_name scan_branch_net_$branches
                incr branches
            }
        }
    }
    puts "place: $branches scan inputs behind an output register buffered"
}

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
