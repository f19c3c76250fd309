# ====================================================================
# rxport_d_func.sdc  receive-port partition, revision D functional mode
# ====================================================================

source [file join [file dirname [info script]] rxport_c_func.sdc]
