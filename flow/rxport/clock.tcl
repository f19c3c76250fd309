# ==================================================================
# clock.tcl  rxport clock tree settings
# ==================================================================

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set cts_clock           clk_core
set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer     BUFx12f_ASAP7_75t_R
set cts_layers          M4-M6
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
# Repair after the tree
# ------------------------------------------------------------------


# Hold read 4 to 6 ps worse in flat timing across the hierarchy than in
# the partition alone, so repair keeps that much in hand.
set hold_margin_ps      6
set setup_margin_ps     0
