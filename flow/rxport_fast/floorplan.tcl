# ==================================================================
# floorplan.tcl  rxport partition floorplan, 1.25 GHz grade
# ==================================================================
# The base's floorplan, unchanged.

source flow/rxport/floorplan.tcl
