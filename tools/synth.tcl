# ====================================================================
# synth.tcl  gate synthesis of one level
# ====================================================================
# Settings come from the environment that tools/tools.mk exports.

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set sources $::env(SYNTH_FILES)

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------
# The first library sets the units, so the macro views (ns and pF) go
# last and the kit's cells (ps and fF) first.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# --------------------------------------------------------------------
# Register policy
# --------------------------------------------------------------------
# Registers keep their names, values and polarity, so that the rtl and
# equivalence checks of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------
set read_options {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend read_options -parameter $setting
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so
# the estimate must not add the tree's depth at the ports.
set_clock_latency 0 [all_clocks]

# Register paths are built against a margin on top of the constraints'
# own derate, which the placed wires and the tree take up.
set_layout_estimate -figures [list derate $::env(SYNTH_MARGIN)]

# The RTL's clock gates stay, also where an enable is found constant.
set_dont_touch [get_cells -quiet *u_icg*]

# The reset synchronizers keep their own cells and are not merged into
# the logic that they release.
set_dont_touch [get_cells -quiet u_reset_sync_*]

# --------------------------------------------------------------------
# Build
# --------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# --------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------
report_results              > $out/synth_results.txt
report_estimate             > $out/synth_estimate.txt
report_cell_usage           > $out/synth_cells.txt
report_checks -path_count 4 > $out/synth_paths.txt
write_netlist $out/synth.v
