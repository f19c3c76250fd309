# ====================================================================
# rtmr_d_shift.sdc  switch-retimer top, revision D scan shift mode
# ====================================================================

source [file join [file dirname [info script]] rtmr_c_shift.sdc]
