# ====================================================================
# rxport_shift.sdc  receive-port partition, scan shift mode
# ====================================================================

set core_period 10000
set func_period 888.8
set scan_level  1

source [file join [file dirname [info script]] rxport.sdc]
