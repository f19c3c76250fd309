# ====================================================================
# rtmr_func.sdc  switch-retimer top, functional mode
# ====================================================================

set core_period 888.8
set func_period 888.8
set scan_level  0
set reset_bound 888.8

source [file join [file dirname [info script]] rtmr.sdc]
