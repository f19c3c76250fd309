# ==================================================================
# floorplan.tcl  rxport floorplan, revision D
# ==================================================================
# The base's floorplan, unchanged.

source flow/rxport/floorplan.tcl
