# ====================================================================
# rtmr_shift.sdc  switch-retimer top, scan shift mode
# ====================================================================

set core_period 10000
set func_period 888.8
set scan_level  1
set reset_bound 5000

source [file join [file dirname [info script]] rtmr.sdc]
