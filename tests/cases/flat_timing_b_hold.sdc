# ====================================================================
# flat_timing_b_hold.sdc  revision B limits without its hold margin
# ====================================================================

source constraints/rtmr_func.sdc

set_max_transition 110 [current_design]
