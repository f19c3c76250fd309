# ====================================================================
# rtmr_d_func.sdc  switch-retimer top, revision D functional mode
# ====================================================================

source [file join [file dirname [info script]] rtmr_c_func.sdc]
