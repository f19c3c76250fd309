# ====================================================================
# rtmr_c_func.sdc  switch-retimer top, revision C functional mode
# ====================================================================

source [file join [file dirname [info script]] rtmr_func.sdc]

# --------------------------------------------------------------------
# Revision C, B's targets
# --------------------------------------------------------------------
set_max_transition 110 [current_design]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_hk}]
