# ====================================================================
# rxport_c_func.sdc  receive-port partition, revision C functional mode
# ====================================================================

source [file join [file dirname [info script]] rxport_func.sdc]

# --------------------------------------------------------------------
# Revision C, B's targets
# --------------------------------------------------------------------
set_max_transition 110 [current_design]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
