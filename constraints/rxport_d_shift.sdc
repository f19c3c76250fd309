# ====================================================================
# rxport_d_shift.sdc  receive-port partition, revision D scan shift mode
# ====================================================================

source [file join [file dirname [info script]] rxport_c_shift.sdc]
