# ==================================================================
# clock.tcl  rxport clock tree settings
# ==================================================================

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer     BUFx12f_ASAP7_75t_R
set cts_max_skew_ps     25
set cts_max_slew_ps     60

# Clock wires are estimated on M5 rather than by the platform's
# average, which overstates their resistance by more than half.
set cts_wire_layer      M5

# The register files' clock pins are taken off before the tree is built
# and hung on the register tree after it, so that they are clocked with
# the registers that feed and read them.
set cts_macro_pins      {rclk wclk}
set cts_macro_buffer    BUFx12f_ASAP7_75t_R

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Aimed below the 110 ps transition limit of revision B, so that its
# ECO need not touch the tree.
set scan_enable_slew_ps 100
set scan_enable_buffers {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------

# Fast-corner hold read 5 ps lower at sign-off, whose extraction takes
# minimum RC, than in the flow, and flat timing across the hierarchy
# reads another 4 to 6 ps lower. Repair keeps both in hand.
set hold_margin_ps      11
set setup_margin_ps     0
