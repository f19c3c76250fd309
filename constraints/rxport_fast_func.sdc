# ====================================================================
# rxport_fast_func.sdc  receive-port partition, 1.25 GHz grade, functional mode
# ====================================================================
# The grade is the same RTL laid out again with an 800 ps core clock.
# It carries revision B's transition limit and hold uncertainty from
# its first run.

set core_period 800
set func_period 800
set scan_level  0

source [file join [file dirname [info script]] rxport.sdc]

# --------------------------------------------------------------------
# Revision B's electrical targets
# --------------------------------------------------------------------
set_max_transition 110 [current_design]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
