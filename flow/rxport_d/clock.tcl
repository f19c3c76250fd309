# ==================================================================
# clock.tcl  rxport clock tree settings, revision D
# ==================================================================

source flow/rxport/clock.tcl
