# ====================================================================
# rtmr_fast_flow.sdc  switch-retimer top, 1.25 GHz grade, layout margins
# ====================================================================
# Layout reads this file and sign-off reads rtmr_fast_func.sdc.

source [file join [file dirname [info script]] rtmr_fast_func.sdc]

# --------------------------------------------------------------------
# Transmit outputs
# --------------------------------------------------------------------
# Timed flat, the tx_data budget counts from a partition register whose
# clock shares only the root with the output registers, and the outputs
# read 65 ps worse than at this level. Layout keeps 75 ps in hand there.
set_output_delay {*}$core_edge -max [expr {$tx_budget + 75}] [get_ports tx_data*]
