# ==================================================================
# floorplan.tcl  rtmr floorplan, revision D
# ==================================================================
# The base's floorplan, unchanged.

source flow/rtmr/floorplan.tcl
