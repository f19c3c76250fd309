# ====================================================================
# flat_timing_tight.sdc  top constraints at 850 ps, beyond the layout
# ====================================================================

set core_period 850.0
set func_period 850.0
set scan_level  0
set reset_bound 850.0

source constraints/rtmr.sdc
