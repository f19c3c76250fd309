# ==================================================================
# pdn.tcl  supply nets, rails, straps and macro grids
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset [expr {$strap_pitch_m5 / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset [expr {$strap_pitch_m6 / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper mesh of the top. Cuts between M6 and M7 and between M8 and M9
# are spread out, because the stock via arrays break the cut spacing
# rules of those layers.
if {$grid_top_layer eq "M9"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch_m7 -offset [expr {$strap_pitch_m7 / 2}]
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch_m8 -offset [expr {$strap_pitch_m8 / 2}]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$strap_pitch_m9 / 2 - 1.6}] -pitch $strap_pitch_m9 -offset $strap_offset_m9 -starts_with POWER
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------

# Supply pins are M4 rails across each macro. The core straps alone
# would cross a macro once or twice, which concentrates its current in
# a few vias, so each macro gets dense M5 straps of its own.
if {[llength $sram_masters]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo $sram_halo
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.3
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}

# ------------------------------------------------------------------
# Hardened partitions
# ------------------------------------------------------------------

# Each partition's M6 pins are joined from the M7 straps above it.
if {[llength $block_masters]} {
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells $block_masters -halo 0
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen
