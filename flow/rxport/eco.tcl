# ==================================================================
# eco.tcl  rxport revision B hold and transition settings
# ==================================================================

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set eco_hold_uncertainty_ps 10
set eco_max_transition_ps   110
set eco_hold_area_share     0.10
set eco_slvt_share          0.28

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# On the start the flow read the worst slews 1 to 5 ps above sign-off,
# but the new and rerouted wires are only estimated while they are
# repaired, so the repair aims 2% under the limit.
set eco_slew_margin_pct     2

# ------------------------------------------------------------------
# Bounds on the A database
# ------------------------------------------------------------------

set eco_max_new_cells       0.03
set eco_max_moved_cells     0.02

# Tree, macros, pins and grid stay as in revision A. Clock buffers may
# only be resized in place, to a cell of the same footprint.
set eco_frozen              {clock_tree macros pins power_grid}
set eco_clock_resize        footprint
set eco_hold_buffers        {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
