# ====================================================================
# rtmr_c_shift.sdc  switch-retimer top, revision C scan shift mode
# ====================================================================

source [file join [file dirname [info script]] rtmr_shift.sdc]

# --------------------------------------------------------------------
# Revision C, B's targets
# --------------------------------------------------------------------
set_max_transition 110 [current_design]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_hk}]
