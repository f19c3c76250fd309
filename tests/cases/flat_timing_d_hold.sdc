# ====================================================================
# flat_timing_d_hold.sdc  revision D limits without its hold margin
# ====================================================================

source constraints/rtmr_d_func.sdc

set_clock_uncertainty -hold 5 [get_clocks {clk_core clk_hk}]
