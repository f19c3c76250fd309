# ==================================================================
# clock.tcl  rtmr clock tree settings, 1.25 GHz grade
# ==================================================================

source flow/rtmr/clock.tcl

# ------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------

# At the depth of the leaves, a 64x64 register file was clocked up to
# 59 ps after the parity registers that its reads feed, the top's worst
# path at 800 ps (+17.6 ps), while its writes kept 61 ps and its inputs'
# hold 99 ps. Its clock buffer hangs one buffer higher.
set cts_macro_lift      1
