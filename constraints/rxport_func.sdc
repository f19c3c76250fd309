# ====================================================================
# rxport_func.sdc  receive-port partition, functional mode
# ====================================================================

set core_period 888.8
set func_period 888.8
set scan_level  0

source [file join [file dirname [info script]] rxport.sdc]
