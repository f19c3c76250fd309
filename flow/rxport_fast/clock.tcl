# ==================================================================
# clock.tcl  rxport clock tree settings, 1.25 GHz grade
# ==================================================================

source flow/rxport/clock.tcl
