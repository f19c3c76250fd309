# ==================================================================
# clock.tcl  rtmr clock tree settings
# ==================================================================

# ------------------------------------------------------------------
# Core tree
# ------------------------------------------------------------------

# The trunk runs along the strip from the north-edge clock pin, with a
# tap down to each partition's clock pin at the middle of its north
# edge.
set cts_clock           clk_core
set cts_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer     BUFx12f_ASAP7_75t_R
set cts_layers          M4-M7
set cts_max_skew_ps     25
set cts_max_slew_ps     60
set cts_wire_layer      M5

# Each partition's clock pin is a sink that already carries the
# insertion delay of its own tree, read from its timing view, so that
# its north-edge registers and the selector's registers are clocked
# together.
set cts_block_masters   {rxport}
set cts_macro_pins      {rclk wclk}
set cts_macro_buffer    BUFx12f_ASAP7_75t_R

# ------------------------------------------------------------------
# Housekeeping tree
# ------------------------------------------------------------------

set cts_hk_clock        clk_hk
set cts_hk_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# ------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------


# Hold read 4 to 6 ps worse in flat timing across the hierarchy than in
# the partition alone, so repair keeps that much in hand.
set hold_margin_ps      6
set setup_margin_ps     0
