# ====================================================================
# flat_timing_fast_hold.sdc  grade limits without its hold margin
# ====================================================================

set core_period 800
set func_period 800
set scan_level  0
set reset_bound 800

source constraints/rtmr.sdc

set_max_transition 110 [current_design]
