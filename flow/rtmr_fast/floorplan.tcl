# ==================================================================
# floorplan.tcl  rtmr top floorplan, 1.25 GHz grade
# ==================================================================
# The base's floorplan, unchanged.

source flow/rtmr/floorplan.tcl
